..
   ----------------------------------------------------------------------
   r23_small_cells_signoff.rst    Small cell sizes routed clean, sign-off failing on one net's slew
   ----------------------------------------------------------------------

################################################################
r23: small cell sizes routed clean, sign-off failing on one slew
################################################################

1. What was run
===============

Run r22 (``r22_small_cells.rst``) left one M1 spacing marker after
detailed routing, and its fix stage, an ECO route over the kept wires,
stopped on DRT-1231. Run r23 takes r22's build folder from the ECO round
on (synthesis to ECO round unchanged, the same stage hashes) and routes it
again with the cause of the marker removed before detailed routing.

The marker lay between a via landing on the output of a NAND5xp2 and the
output pin of the abutting MAJIxp5, 17 nm apart. A via's M1 landing reaches
9 nm past the pin edge (half of VIA12's M1 enclosure), so facing M1 pins of
two nets on abutting cells must stand at least the M1 spacing plus that
half width apart, 18 + 9 = 27 nm. A scan of r22's ECO database gave the
gaps below between the nearest M1 pins of different nets on abutting
cells (47,636 abutting pairs):

=========  ======
Gap        Pairs
=========  ======
26 nm      1
27 nm      85
30 nm      1
35 nm      656
36 nm      32,417
39 nm      32
47 nm      554
=========  ======

The one pair under 27 nm is the pair of the marker; the 85 pairs at 27 nm
routed clean in r22. ``flow/route_spread.tcl`` now runs as the detailed
route's first step with ``CELL_SIZES=small`` (commit ``b01a3c5``): it finds
such pairs, moves one cell of each a site away inside an incremental
global route and fails if any pair is left. The fix stage stays behind the
route, and with no marker it only places the fill again. The command, at
``b01a3c5`` with ``build`` linked to r22's folder, started at 05:49 UTC::

   make signoff CELL_SIZES=small SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

=======================================  ==========  ==========
Stage                                    Ended       Took
=======================================  ==========  ==========
detailed route                           08:35       2 h 45 min
fix stage                                08:35       0.5 min
swap stage                               08:42       6.5 min
final stage                              08:50       8 min
views                                    08:55       5.5 min
sign-off and project checks              09:59       64 min
=======================================  ==========  ==========

2. Detailed route
=================

.. code-block:: text

   [INFO FLW-0980] 1 abutting cell pairs with M1 pins under 0.027 um apart
   [INFO FLW-0982] _103797_ (MAJIxp5_ASAP7_75t_R) moved -0.054 um, pins were 0.026 um from _103777_

The router (14 threads, 2 h 37 min, 34.0 GB at the peak) ended clean
after its sixth pass:

=====  ==========  ==========
Pass   Violations  r22
=====  ==========  ==========
0      20,122      20,124
1      3,394       3,983
2      2,709       3,114
3      77          110
4      1           2
5      0           1 to 6 up to pass 30
=====  ==========  ==========

Wire 518,734 um, 1,008,025 vias. The fix stage read no marker
(``[INFO FLW-0990] 0 M1 markers between two nets``). The swap stage
started from +3.2 ps of setup and -0.8 ps of hold, swapped three drivers
for slew and two cells for hold, and ended at +3.2 ps and +2.3 ps.

The picture below is the final report's layout picture
(``make layout-figure FIGURE_RUN=r23``).

.. figure:: ../doc/figures/layout_r23.png

   Routed layout of run r23, north up.

3. Sign-off
===========

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 515 s
           fail slew/func/SS: 21 pins over; worst _125797_/A2 0.3262 ns (at most 0.32), _125921_/A2 0.3261 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst _125797_/A2 0.3292 ns (at most 0.32), _125921_/A2 0.3291 ns (at most 0.32)
           fail slew/func/FF: 41 pins over; worst _125797_/A2 0.3467 ns (at most 0.32), _125921_/A2 0.3466 ns (at most 0.32)
   SIGNOFF FAIL muscovite (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, drc and lvs among them. The figures against
r21's sign-off:

=============================  ==============  ==============
Figure                         r23             r21
=============================  ==============  ==============
setup, function, SS/TT/FF      +3.2/+208.6/    +21.8/+187.7/
                               +286.8 ps       +271.8 ps
setup, shift, SS               +450.7 ps       +443.8 ps
hold, SS/TT/FF                 +11.3/+9.8/     +10.3/+8.8/
                               +2.3 ps         +2.1 ps
cells at synthesis             98,198          93,062
cells placed                   105,706         99,655
cell area                      11,830.8 um2    13,302.3 um2
utilization                    57.39%          62.2%
port registers from the mean   20.7 ps         24.9 ps
wire                           516,159 um      542,943 um
=============================  ==============  ==============

The 41 pins over the limit are all on one net, ``net10849``, which a
BUFx10_ASAP7_75t_SL (``place10850``, a placement repair buffer) drives to
112 loads in a box of 21 x 11 um. The ECO round at global route splits or
sizes up drivers whose slew is over 70% of 320 ps there. This net was not
among them, so its slew at global route was under 224 ps, and it reached
326 ps at SS and 347 ps at FF after routing. The swap stage took the
driver to SLVT (349.3 to 346.7 ps), which is all that a swap of the same
footprint can do. Why this net's slew rose by over 100 ps between global
and detailed routing, where the ECO round's other nets rose far less, was
not found. A fix needs a split of the net or a larger driver, and with
either an ECO route over the kept wires, which stopped on DRT-1231 in r13,
r14 and r22; it was not tried.

The ``--record`` run wrote r23's figures to ``runs/signoff.csv``; that
change was not kept, since r21 stays the signed-off layout.

4. Project checks
=================

Every project check of ``make signoff`` passed on r23 (sign-off's
``muscovite.checks.log``):

===============  ======  ===========================================
Check            Result  Figures
===============  ======  ===========================================
xprop            pass    0 of 31,471 samples unknown
check-gating     pass    98.73% of 12,060 flops behind a clock gate
check-vt         pass    SLVT 18.20%, LVT 20.87%, RVT 60.94%
report-clock     pass    SS mean 566.8 ps, latest 618.8 ps;
                         FF mean 306.3 ps, latest 339.0 ps
check-power      pass    idle 9.87%, partial 44.85% of 14.021 mW
check-ir         pass    VDD 0.391%, VSS 0.397%
check-scan       pass    16 chains, shift simulation passes
===============  ======  ===========================================

Partial-load power passes by 0.15 points. The small cells take full-load
power from 16.197 mW (r21) to 14.021 mW, and the partial share from 43.92%
to 44.85%.

5. Not run
==========

``make check-views``, ``make power-breakdown`` and the release bars were
not run on r23, and no CI run was made from its build. The port buffers of
r23 were not checked for distance from their pins (see r21's record,
section 13).
