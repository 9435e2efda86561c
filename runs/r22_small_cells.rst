..
   ----------------------------------------------------------------------
   r22_small_cells.rst    Small cell sizes for the starting utilization, routed to one marker
   ----------------------------------------------------------------------

########################################################################
r22: small cell sizes for the starting utilization, routed to one marker
########################################################################

1. What was run
===============

Run r21 started at 56.34% of the fixed core, against the requirements'
54%. Its synthesis used no xp cell, since the platform bars every xp size.
Trial syntheses of the same RTL (one thread each, not kept) gave the
standard-cell area below (the sum of ``synth_stat.txt``'s cell rows); the
last row is this run's own synthesis.

=============================================  ============  ======
Synthesis                                      Cell area     Cells
=============================================  ============  ======
r21 settings                                   11,621.8 um2  93,062
ABC's target at 1,000 ps in place of 750       11,621.8 um2  93,062
speed script (``ABC_AREA = 0``)                12,020.6 um2  95,942
every xp size free                             9,758.0 um2   99,732
xp33 barred                                    9,992.9 um2   98,197
xp33 and the HB delay cells barred (this run)  10,065.3 um2  98,198
=============================================  ============  ======

With every xp size free, synthesis mapped 16,667 NOR2xp33 gates, and with
xp33 barred it still took 3,936 HB1xp67 delay cells as buffers. The xp33
sizes are the weakest drivers of the library, and the delay cells are kept
for hold repair, so both stay barred.

The Makefile now gives that list as ``CELL_SIZES=small``
(``*x1p*_ASAP7* *xp33*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4*``), and keeps
the platform's list as the default, which r21 was built with.

The build folder was a new, empty one (``/var/cache/muscovite-build-r22``,
apart from r21's), and one command was started at 23:46
UTC at commit ``845c967``, with the list given on the command line, on 8
threads, with detailed routing on 14 and sign-off on 11::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record \
       "DONT_USE=*x1p*_ASAP7* *xp33*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4*"

The list is the same text that ``CELL_SIZES=small`` gives, so the stage
hashes up to the route are those of ``make CELL_SIZES=small`` at the
commit that adds this record (``make -n route CELL_SIZES=small`` finds
every stage up to the route current).

Its first 43 minutes ran beside the release run of r21 on 11 threads
(r21 record, section 11), and its global placement took 11 minutes in
place of 8.5. The RTL is that of r21 (``5cba93c``), and no other stage
input changed.

Stage times, from the stamps:

=======================================  ==========  ==========
Stage                                    Ended       Took
=======================================  ==========  ==========
synthesis                                23:51       4.5 min
floorplan                                23:53       2 min
global placement and flow check          00:05       11 min
scan stitch                              00:05       0.5 min
placement and checks                     00:13       8 min
clock tree                               00:21       8 min
global route                             00:40       19 min
ECO round, two passes                    00:52       12.5 min
detailed route                           03:37       2 h 45 min
=======================================  ==========  ==========

2. Floorplan and placement
==========================

98,198 standard cells at the floorplan, 10,062.0 um2 of them and 5,617.9
um2 of SRAMs on the fixed core of 221.292 x 138.240 um: 51.26% at the
start (r21 56.34%). The floorplan check passed with no listed miss, since
the ``start-utilization`` row was taken out of ``signoff/pending`` before
the run (it is back, since r21 stays the signed-off layout):

.. code-block:: text

   PASS         utilization                  (10062.0 + 5617.9) / 30591.4 um2 = 51.26%, at most 54%
   FLOORPLAN CHECK PASSED

The placement's setup repair started from more misses than r21's (6,421
endpoints and -119.4 ps, against 1,825 and -80.3 ps) and ended at -10.1 ps
on 37 endpoints (``scan_out[14]`` the worst; r21 +0.1 ps). The clock tree
stage's repair closed them.

3. Clock tree
=============

.. code-block:: text

   [INFO FLW-0957] Tree builder's delay buffers resized: BUFx2_ASAP7_75t_L 102 BUFx4_ASAP7_75t_L 28
   [INFO FLW-0952] Round 0: 227 delay buffers towards 638.6 ps; arrivals were 530.4 to 681.4 ps, 5% and 95% at 577.6 and 643.4 ps
   [INFO FLW-0952] Round 2: 26 delay buffers towards 638.5 ps; arrivals were 568.6 to 679.9 ps, 5% and 95% at 619.1 and 642.3 ps
   [INFO FLW-0953] Register arrivals 568.6 to 679.9 ps, 5% and 95% at 620.2 and 642.3 ps, mean 630.2 ps
   [INFO FLW-0951] Port registers: 0 of 166 moved to earlier leaves, 12 a level up the tree and 2 delayed; 11.6 ps from the mean of 630.2 ps at worst, 22.2 ps before

The tree ended at +1.04 ps of setup and +4.68 ps of hold (placement
parasitics; r21 +0.02 and +4.44), with 352 balancing buffers in three
rounds (r21 602).

4. Global route and ECO round
=============================

Global route ended with no overflow, with less demand than r21's (M2 51.3%
used, M3 39.2%, 670,823 um; r21 57.2%, 43.5%, 705,010 um). The ECO round:

.. code-block:: text

   [INFO FLW-0970] global route     setup     18.2 ps   hold      5.0 ps   setup TNS        0.0 ps
   [INFO FLW-0970] hold misses      754 endpoints under 10.0 ps at global route
   [INFO FLW-0970] slow drivers     26 over 70% of 320 ps at global route
   [INFO FLW-0970] hold             1026 endpoints given delay cells (290 on paths through moved clock pins, to 20 ps), 5 left for setup
   [INFO FLW-0970] slew             13 nets split
   [INFO FLW-0970] slew             13 drivers sized up
   ... second pass
   [INFO FLW-0970] hold             3 endpoints given delay cells (2 on paths through moved clock pins, to 20 ps), 4 left for setup
   [INFO FLW-0970] repaired         setup     18.2 ps   hold      8.9 ps   setup TNS        0.0 ps
   [INFO FLW-0970] port registers   mean 646.7 ps, worst +11.5 ps at tap_state.banks[1].lanes[0].links[6].gain[15]$_DFFE_PP_, at global route

The round ended 2.1 ps below r21 in setup and 1.1 ps in hold.

5. Detailed route
=================

The detailed route (14 threads) took 2 h 45 min (2 h 38 min in the router,
34.7 GB at the peak). It came down to one violation in five passes and
kept it to the end of its 30 passes:

=====  ==========  ==========
Pass   Violations  r21
=====  ==========  ==========
0      29,500      22,433
1      3,983       2,378
2      3,114       1,502
3      110         36
4      2           6
5-30   1 to 6      0 from pass 7
=====  ==========  ==========

Pass 0 found 10,809 end-of-line keep-outs on M2 (r21 6,390) and 1,458
end-of-line markers there (r21 885); the other kinds grew less. Wire
516,159 um (r21 542,943), 1,008,099 vias (r21 975,126). The one marker
left:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_031939_ net:_031959_
           bbox = (57.2230, 132.9030) - (57.2400, 132.9040) on Layer M1

It lies between two abutting cells of one row, the output ``Y`` of
``_103797_`` (MAJIxp5_ASAP7_75t_R, 56.862 to 57.240 um) and the output
``Y`` of ``_103777_`` (NAND5xp2_ASAP7_75t_SL, from 57.240 um). The
MAJIxp5's pin ends 17 nm inside its right edge and the NAND5xp2's starts
9 nm inside its left edge, so the two pins stand 26 nm apart on M1. The
router, which moves no cell, left that marker through all its passes.

The picture below is the routed database of the route stage with its
cells coloured by unit (``make unit-picture``, from
``5_3_fillcell_route.odb``, since r22 has no final stage and so no GDS or
layout picture). The marker lies in the power profile's logic west of the
profile SRAM, near the north edge.

.. figure:: ../doc/figures/units_r22.png

   Routed cells of run r22 by unit, north up.

6. Route fix stage
==================

The make run was stopped at 03:38, once the route stamp was written and
before the swap stage had written anything. A fix stage was added for the
small cell set (``flow/route_fix.tcl``, ``make fix``, run only with
``CELL_SIZES=small``): with the fill removed, each cell pair at an M1
marker between two nets is moved one site apart (the right cell if the
site to its right is free, else the left one), the moved cells' nets lose
their wires, are routed globally again and then in detail, and the fill is
placed again. The route stage now keeps its own database as
``5_3_fillcell_route.odb`` for the fix to start from; for this run that
copy was made by hand, as the stage's new line makes it. The stage ran at
03:39:

.. code-block:: text

   [INFO FLW-0990] 1 M1 markers between two nets
   [INFO FLW-0993] _103797_ (MAJIxp5_ASAP7_75t_R) moved -0.054 um, beside _103777_
   [INFO FLW-0994] net _031936_ routed again
   [INFO FLW-0994] net _008215_ routed again
   [INFO FLW-0994] net net11182 routed again
   [INFO FLW-0994] net _031959_ routed again

Its detailed route did not route the four nets alone: it swept the whole
layout again, and in 30 minutes of its first pass (14 threads, 31 GB)
reported 1,943 markers at 90% before it stopped at 04:16 on a pin of a net
that it had not been given:

.. code-block:: text

   [ERROR DRT-1231] Pin fft_control.hold_first\[21\]$_SDFFE_PP0P_/SE does not have access point
   Error: route_fix.tcl, 115 DRT-1231

This is the stop that routing only changed nets met in runs r13 and r14.
The stage wrote no database, so ``5_3_fillcell.odb`` is still the route's
and the fix stage has no stamp. A second attempt, with the wires of the
nets on pins without an access point destroyed as well, was not made:
at an estimated 45 minutes for the stage and 1 h 20 min for the swap,
final and views stages and sign-off, it did not fit in the session.

7. Not run
==========

The swap, final and views stages, sign-off and the project's checks after
placement were not run on r22, so its timing after routing, its power and
its drop are not known. The project's power check ran once on the ECO
round's database (global-route parasitics, one thread, 02:00 to 02:30):
partial load 44.91% of 14.079 mW, idle 9.98%. The same check on r21's ECO
database read 43.96% of 16.329 mW, against 43.92% of 16.197 mW at r21's
sign-off, so r22's partial load can be expected close to the 45% limit.
The small cells take 13.8% off the full load's power and 11.9% off the
partial load's.

``make check-failures`` ran on r22's placement with an earlier form of
the two starting-utilization cases (00:31 to 00:50, 11 of 11 failing as
required); the committed form ran on r21's placement (``ec479c8``).

The build folder of r22 is kept apart from r21's. Continuing it takes
``make signoff CELL_SIZES=small`` with ``build`` linked to that folder,
which starts from the fix stage.

Run r23 continued this build folder from the detailed route on
(``r23_small_cells_signoff.rst``).
