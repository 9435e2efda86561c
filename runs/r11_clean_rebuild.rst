..
   ----------------------------------------------------------------------
   r11_clean_rebuild.rst    Rebuild from a clean checkout, route and sign-off
   ----------------------------------------------------------------------

####################################################
r11: rebuild from a clean checkout, route, sign-off
####################################################

1. What was run
===============

The build folder of r10 was lost with its machine, so the level was built
again from a clean checkout with ``make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record`` in the default build folder ``base``: synthesis to
detailed placement on 8 threads, then the tree, global route, detailed
route and ECO round (14 threads for the last two), fill, the final report,
GDS, views, the whole sign-off run and the project's own checks. The RTL is
that of record (``e3cba92``). The stages up to placement were started with
``make place`` ahead of the changes to the tree and global route, which do
not feed them; the tree step ran three times and global routing twice as
the changes below were found (each earlier attempt was stopped and its
stamp not written).

Synthesis gave 87,018 cells (87,013 in r06, whose synthesis read the
function constraints before ``scan_en`` was held in them); CI ran on the
same commit in 34 min 18 s and passed (5 of 5 steps).

2. Tree
=======

=============================  =============  =============  =============
Figure (flow's estimate, SS)   r10            r11, first     r11, final
=============================  =============  =============  =============
leaf buffers                   none (ECO)     172, 584 pins  172, 584 pins
                                              behind leaf    a level up
delay buffers                  292            515            477
register arrivals              639.5-731.8    640.3-764.6    685.1-735.3
5% and 95%                     686.4, 711.9   685.7, 715.6   687.9, 713.1
mean                           697.6          696.8          699.2
port registers from the mean   24.8           51.0           21.3
=============================  =============  =============  =============

Behind their leaf driver, the leaf buffers put the free registers' sparse
tree 35 to 63 ps after the mean, and delay balancing can only delay the
early registers. Hung on the net above the leaf driver, in its place, they
brought the latest register from 764.6 to 735.3 ps. One port register was
then still 33.5 ps late with no earlier leaf within reach; such registers
now hang a level up their tree and are delayed back (54 of 166 moved so,
17 delayed), which left the worst at 21.3 ps.

The project's clock check (``make check-clock`` on ``4_cts.odb``, placement
parasitics with the platform's clock wire resistance rather than the
flow's M5) reads the port registers 40.0 ps (SS) and 40.3 ps (FF) from the
mean, against its 30 ps, and fails there; it is judged on the routed
database with its extraction.

3. Global route
===============

The hold step ahead of global routing read the slack bound of
``find_timing_paths`` in the wrong unit at first and found nothing; with
the bound in ps it gave 877 endpoints a delay cell each, 872 of them scan
hops between clock branches under 25 ps at the fast corner (of 10,304 scan
inputs under 25 ps). The same mistake in the ECO round's hold search is
mended with it.

Global routing gave no overflow, with demand close to r10's (M2 204,827,
M3 271,925, M4 242,480, M5 130,005, M6 114,377, M7 8,549). Its repair
found 317 setup endpoints at -109.3 ps against the 20 ps margin and ended
at +20.3 ps (119 cells resized, 34 buffers), and gave 649 hold endpoints
1,106 buffers. The stage took 35 min 34 s on 8 threads.

Read again in a session of its own (``make stage-report
REPORT_STAGE=grt``, global-route parasitics of the saved database), the
stage has 93,950 cells (11,369 flops, 6,599 delay cells), 59.33%
utilization, and:

======  ==============================  ==================================
Corner  Setup                           Hold
======  ==============================  ==================================
slow    WNS -6.9 ps, 2 endpoints        WNS -7.0 ps, 2 endpoints
fast    WNS +268.7 ps                   WNS -23.2 ps, TNS -100.5 ps, 8
                                        endpoints, scan inputs in lane 0
======  ==============================  ==================================

The repair's own last reading (+20.3 ps setup, +5.0 ps hold) comes before
the legalization and incremental global route that follow it in the stock
stage, and before the power recovery; the reading of the saved database
is the one to go by. The misses are left to the ECO round.

4. Detailed route
=================

The stamped detailed route (14 threads, 30 passes at most) converged to no
violation in seven passes, 3 h 30 min of routing in a stage of 3 h 39 min,
with 31.7 GB at the peak; r10 had taken 2 h 48 min. Wire 553,328 um
(549,601 in r10), 944,571 vias.

=====  ==========  =======  =======================
Pass   Violations  Time     r10
=====  ==========  =======  =======================
0      21,422      50 min   20,110, 39 min
1      2,497       78 min   2,280, 65 min
2      1,473       46 min   1,479, 41 min
3      27          25 min   49, 18 min
4      5           3 min    2
5      5           1 min    2
6      0           7 min    0
=====  ==========  =======  =======================

The passes ran 15 to 30% longer than in r10 on the same thread count;
the route of r10 ran with the machine otherwise idle, this one beside a
one-thread stage report and a one-thread check for part of pass 0.

5. ECO round
============

Once the route was stamped, the top ``make signoff`` was stopped as the ECO
round began, and the routed database was taken without it to GDS, views
and the whole sign-off run (``make noeco-signoff SIGNOFF_CORES=15
SIGNOFF_FLAGS=--record``), since the ECO round's time was unknown and the
session would have ended before a sign-off run after it. The ECO round ran
beside that, at the lowest priority (``nice -n 19 make eco``), to learn its
time. Its report (``5_4_eco.rpt``) read:

===============  =====================================================
Step             Result
===============  =====================================================
routed           setup -2.8 ps, hold -20.2 ps (extraction read back for
                 each corner; sign-off read the same -2.8 ps)
clock leaves     5 leaf buffers for 21 register clock pins
hold             146 hold endpoints given delay cells
changed          953 nets routed again, and only they keep their guides
===============  =====================================================

Its detailed route took 6 min 24 s for pin access and reached 10% of its
first pass 9 min 29 s later, at 17.8 GB, but not 20% in the next ten
minutes, beside the sign-off run's checks; it was stopped there. The round
has still not been seen to end.

6. Sign-off run
===============

``signoff run -j 15 signoff/muscovite.toml -D variant=base_noeco --record``
(from ``make noeco-signoff``) on the routed layout without the ECO round,
both modes at SS, TT and FF, in 56 min. Verdict: SIGNOFF FAIL, 25 checks
passed, clocks and electrical failed, slack open (every failing slack item
on a pending row), and frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record not applicable. The run read the
pending list as it stood at its start (commit ``7de0fe4``); the slew miss
at SS and the port-skew miss were not foreseen there and have rows now.
The full report is ``build/signoff_noeco/muscovite/report.json`` of that
run; the figures below are copied from it, and its main figures are in
``runs/signoff.csv`` (power 21.899 mW, wire 553,328 um, cell area 12,531.6
um2, setup slack -0.002812 ns, hold slack -0.020172 ns).

============  ======  ==========================================================
Check         Items   Result or first miss
============  ======  ==========================================================
lock          2/2     pass
design        14/14   pass
bench         15/15   pass
coverage      6/6     pass
mutants       2/2     pass
gatesim       22/22   pass, synthesized and final netlists
size          2/2     pass (87,013 cells at synthesis as sign-off counts them)
equiv         6/6     pass, compared with scan_en = 0
rtl           6/6     pass
structure     7/7     pass
crossings     5/5     pass
placement     4/4     pass
macros        11/11   pass
grid          7/7     pass
routing       6/6     pass
power         4/4     pass
ir            2/2     pass, static, fed over the 21 M7 pin shapes of each rail
drc           3/3     pass
lvs           7/7     pass
corners       11/11   pass
parasitics    3/3     pass
sdc           21/21   pass
constrained   19/19   pass
exceptions    3/3     pass
goals         2/2     pass
slack         31/36   open: setup func SS -2.8 ps on 1 endpoint
                      (``tap_state.bank_select`` to
                      ``lane[3].tap_lane.gain_q[4]``); hold -12.1 ps at TT on
                      3 and -20.2 ps at FF on 19 endpoints in function mode
                      (18 in shift mode): eight scan inputs, six of them hops
                      inside lane 0 (``cosine_operand[8]`` to
                      ``cosine_operand[12]``/SI, -20.2 ps), seven D pins of
                      ``tap_tracker.readout_*_held`` from ``fft_control``,
                      two inputs of ``fft_control.buffer0``'s SRAM, and two
                      more D pins, all but the first four within 10 ps;
                      SS hold +2.9 ps
clocks        11/16   fail: clock-pin slew at TT 167.9 ps on 11 pins
                      (``dmrs_loader.input_link_first``; pending); port skew
                      in function mode 67.2 ps at SS, 56.7 ps at TT and 50.2
                      ps at FF against 50 ps, 6 of 165 port registers over,
                      worst ``tap_state.banks[0].lanes[0].links[1].gain[19]``
                      (not on the list at the start)
electrical    11/13   fail: slew at SS 335.2 ps at ``_125206_/A1`` against
                      320 ps, one net, both modes (not on the list at the
                      start)
============  ======  ==========================================================

What the misses say about the flow:

- the worst hold misses are scan hops inside lane 0's branch, which kept
  the common 5 ps margin ahead of global routing and read up to 25 ps worse
  routed; of the cross-branch hops, given 25 ps, one still misses
  (``lane[1].sine_high[15]`` into ``lane[0].gate_enable``/SI, -16.1 ps);
  the rest are functional paths within 7 ps;
- the clock-slew misses are the port registers that the tree step hung a
  level up the tree, at the end of a long wire; a leaf buffer of their own
  beside them, as the ECO round would insert, keeps the arrival and mends
  the slew;
- the port-skew misses are ``tap_state`` gain registers that sign-off
  counts as port registers and the tree step's list holds too, late on the
  routed tree by up to 67 ps where the flow's estimate had them within
  21.3 ps;
- the ECO round reads the same setup and hold figures as sign-off and is
  written to repair them; its detailed route has not been seen to end.

7. Project checks
=================

Run by ``make noeco-signoff`` after the sign-off run, on the final netlist,
database and slow-corner SPEF of the routed layout:

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            pass    31,476 samples of control outputs, none unknown
check-gating     pass    98.79% of 11,369 flops behind a clock gate
check-vt         pass    SLVT 16.28%, LVT 21.37%, RVT 62.35%
check-clock      pass    SS mean 670.5 ps (616.3 to 773.1), port registers
                         within 22.1 ps; FF mean 377.9 ps, within 18.3 ps
check-power      pass    full load 16.824 mW; idle 10.29%, partial 44.97%
check-ir         pass    VDD 0.382%, VSS 0.385%, 147 feed points a rail at
                         an M8 pitch of 20 um
check-scan       pass    16 chains of 710 and 711 flops shifted through on
                         the final netlist, none failing
===============  ======  ===================================================

The target then failed, as it should, on the sign-off verdict (SIGNOFF
FAIL), which waits in a file until the project's checks have run.
