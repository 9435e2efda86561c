..
   ----------------------------------------------------------------------
   r13_eco_changed_nets.rst    The ECO round with only its changed nets
                               routed again
   ----------------------------------------------------------------------

###########################################################
r13: the ECO round with only its changed nets routed again
###########################################################

1. What was run
===============

Like r12, this run starts from r11's routed and filled database
(``5_3_fillcell.odb``, flow commit ``eb6e72f``, RTL ``e3cba92``), which was
still in the build folder, and changes only the ECO round
(``flow/eco.tcl``, ``flow/eco_extract.tcl``, the ECO rule of the
``Makefile``). Every figure is from this machine, 14 threads for the ECO
round, unless it says otherwise.

====  ===========================================  ==================================
Step  What                                         Result
====  ===========================================  ==================================
a     ``make final``: extraction in its own        plan below; the router's first
      session, the round with 10 ps margins,       pass read 4,028 violations at 30%
      only the changed nets' wires destroyed       (r12's same test: 928,197); it
                                                   stopped with DRT-1231 near 45%,
                                                   and the round fell back to a full
                                                   reroute, stopped by hand at 90%
                                                   of its first pass
b     dry run (``ECO_DRY=1``) with delay steps     planned worst +76.4 ps: the
      ahead of late clock gates taken out and      ``ICGx1`` output slowed by about
      the prediction referred to the reference's   45 ps under the added buffers
      estimate before the changes
c     probe of one gate on placement estimates     see section 3
d     dry run with gates under moved pins sized    planned worst +41.3 ps
      up to ``ICGx3``
e     ``make final`` with the round of commit      see section 4
      ``37ebb2c``
f     ``make views`` with the round of commit      see section 5
      ``2f8fe58`` (full reroute, 15 ps setup
      margin, 20 ps hold margin on paths
      through moved clock pins)
====  ===========================================  ==================================

2. The extraction drops the router's patches
============================================

r12 showed that the database written after an extraction in the same
session had lost the detailed router's patches (r11's DEF 162,096 patch
rectangles, r12's 8). In r12 the ECO round had also extracted first and
then routed: the router's first pass then read 928,197 violations at 30%
with only the changed nets' wires destroyed, against 974 on the untouched
database read without an extraction (r12, runs a, c and d). The missing
patches explain that difference: every kept wire had lost its M2 patches.

The round now reads an extraction made in a session of its own
(``flow/eco_extract.tcl``, ``5_4_routed.spef``) and never extracts the
database that it routes until that database is written. With the same
plan as r12 plus its new margins, run a's first pass read 4,028
violations at 30% of the layout, against 4,494 for r12's full reroute
at the same point.

3. Late gated branches
======================

Run a's plan left the four ``tap_state.banks[0].lanes[0].links[1]`` gain
registers at +56.4 ps from the flops' mean (the round's own reading; the
limit in sign-off is 50): behind the ``BUFx4`` buffers of their own that
the round now gave them instead of hanging them on the gate output. On
the extraction of r11 their branch reads (slow corner, ps):

======================================  ========  ==========
Pin                                     Arrival   Estimate
======================================  ========  ==========
``clock_delay12224/A`` (delay step)     625.8     626.5
gate ``_161754_/CLK``                   651.9     652.4
gate ``_161754_/GCLK`` (``ICGx1``)      677.9     678.5
``clkbuf_0__086136_/Y`` (``BUFx8``)     707.2     708.0
``gain[19]/CLK`` (after a leaf buffer)  744.2     745.4
======================================  ========  ==========

On placement estimates, taking the delay step out brought ``gain[19]`` to
721.5 ps (24 ps earlier), and sizing the gate from ``ICGx1`` to ``ICGx2``,
``ICGx3`` or ``ICGx4`` changed it by under 3 ps with its one load. With the
step out and the four registers behind buffers on the ``ICGx1`` output,
run b predicted 746.9 ps: the buffers and their wires slow the weak gate
by about 45 ps, which the old prediction (read at the reference sink as it
is after the changes) did not see, and which is the size of r12's 40 ps
misprediction of the four registers hung directly on that gate. The
prediction now adds the change of the estimate from the reference sink
before the changes to the pin after them.

The round of commit ``37ebb2c`` therefore sizes every clock gate that
takes moved pins up to ``ICGx3`` and hangs pins on it directly within the
stub reach; delay steps ahead of a gate go only where a port register
behind it stays late after its move (none in this plan).

4. Run e
========

Plan of the round (its report ``5_4_eco.rpt``), slow corner unless named:

===================  ========================================================
Step                 Result
===================  ========================================================
routed               setup -2.8 ps, hold -20.2 ps (as in r12 and sign-off
                     of r11)
hold misses          784 endpoints under the round's 10 ps margin
slow drivers         2 (as in r12)
port registers       165; worst +73.7 ps from the flops' mean of 670.5 ps
moved                44: 21 behind 5 buffers of their own, 23 hung on a
                     higher net; 6 buffers removed; 3 clock gates sized up
                     to ``ICGx3``; no delay step taken out
delayed              13 early ones, 1 or 2 steps
planned worst        +41.3 ps (``dmrs_loader.input_link_first`` and
                     ``input_start``, behind their own buffer at the end of
                     their leaf net); the ``links[1]`` gain registers on
                     their sized gate +26.9 ps
planned hold         -31.7 ps at worst on the judged paths (a scan hop
                     after a moved gain register), given delay cells
hold                 824 endpoints given delay cells, 2 left for setup
                     (slack +7.6 and +9.5 ps)
setup repaired       +11.7 ps against the 10 ps margin
legalized            93,194 unchanged cells locked
routed again         4,191 changed nets, 2,462 of them with wires destroyed
===================  ========================================================

Detailed routing of the changed nets beside the kept wires (14 threads):

=======  ======================================  ==========================
Call     What happened                           Time
=======  ======================================  ==========================
1        first pass stopped with DRT-1231 on     about 17 min
         ``tap_tracker.slots[3].delay[5]/SE``
         (the same pin as in run a, where the
         cells were not locked); 331 nets
         around it cleared
2        pass 0: 12,778 violations; pass 1:      44 min, 57 min, 6 min
         5,711; pass 2 stopped with DRT-1231
         on ``power_profile.detector.
         list_bin[0][6]/SI``; 280 nets cleared
3        started again from the first pass;      stopped by hand at 70% of
         stopped by hand for run f               its first pass
=======  ======================================  ==========================

Each call starts again from the first pass, and a pass over the layout
with the kept wires takes longer than in a full reroute (first pass 44 min
here, 33 min in r12's reroute; second pass 57 against 55 min) and leaves
more violations (5,711 after the second pass against 2,468). Both pins
without an access point are scan pins of flops that the round did not
move; why the router finds no access point for them beside the kept wires
was not found.

5. What the round does now
==========================

From run e's readings, the round's default is to route the whole layout
again, as in r12, which converged there in seven passes; routing only the
changed nets stays as ``ECO_CHANGED_NETS=1``. For the full reroute the
setup margin is 15 ps: a dry run on r11 (``ECO_DRY=1``, both margins at
15 ps) repaired setup to +15.4 ps, but found 5,356 hold endpoints under 15
ps against 784 under 10 ps, and gave 5,386 of them delay cells, about 6%
more cells. The hold margin therefore stays at 10 ps, which leaves the
endpoints at 10 to 15 ps exposed to a reroute's shift (in r12 up to about
20 ps on the worst ones). Paths through a moved clock pin, whose
hold is predicted on placement estimates (r12's worst misses after the
reroute were such scan hops), keep 10 ps more: a dry run with these
margins on r11 gave 958 endpoints delay cells, 185 of them on such paths
(to 20 ps), left 2 for setup, and repaired setup to +15.4 ps. The changed
database is now written before detailed routing
(``5_4_eco_unrouted.odb``), so that routing can be tried again without
the 17 minutes of the plan.

Run f (``make views`` at commit ``2f8fe58``) started this round on r11's
routed database once run e was stopped; with its plan and a full reroute it takes about
2 h 40 min, and sign-off about 50 min more, so no sign-off run of it fits
in this session. Its plan was that of the last dry run (958 endpoints
given delay cells, setup +15.4 ps, 92,947 nets' wires destroyed); its
first detailed-routing pass ended with 21,734 violations after about 40
min (r12: 21,432 in 33 min), and the session ended in its second pass,
which ended the run. r12's sign-off run stays the last, and its rows stay in
``signoff/pending``.

6. Why the gated tap_state branches come late
=============================================

The tree step balanced r11's port registers on placement estimates with
clock wires at M5's resistance (``set_wire_rc -clock -layer M5``). Read
the same way on r11's tree and global-route databases, and on the
extraction of its routed database (slow corner, ps):

=====================================  ===========  ===========  ==========
Figure                                 Tree (M5)    Global route Extracted
                                                    (M5)
=====================================  ===========  ===========  ==========
mean of the 11,285 flops               702.8        703.3        670.5
``clock_delay12224/A``, ahead of the   597.2        598.3        625.8
gate of ``links[1]``
``gain[19]/CLK``                       717.5        718.6        744.2
``gain[19]`` from the mean             +14.7        +15.3        +73.7
=====================================  ===========  ===========  ==========

So the tree step had this branch within its 25 ps band. As routed, the
clock trunk to this branch's leaf (``tap_state.tracker_clock``) is 28 ps
slower than its estimate and the flops' mean 32 ps faster; the band was
lost between the estimate and the route, not in the tree step's logic.
Estimated with the platform's own clock wire resistance instead, the same
databases read a mean of 726.7 ps and 744.5 ps at ``gain[19]``. Balancing
the port registers before routing needs either clock routes that follow
the estimate's layer, or a correction from an extraction; neither was
tried in this run.
