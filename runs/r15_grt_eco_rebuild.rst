..
   ----------------------------------------------------------------------
   r15_grt_eco_rebuild.rst    Rebuild with the ECO round on the global routes
   ----------------------------------------------------------------------

#####################################################
r15: rebuild with the ECO round on the global routes
#####################################################

1. What was run
===============

The build folder of r14 was lost with its machine, so the level was built
again from a clean checkout (RTL ``e3cba92``). Up to r14 the ECO round read
the routed layout's extraction and then routed the whole layout again:
with a first detailed route of 3 h 30 min and a reroute of 2 h 50 min on
14 threads, a rebuild took about ten hours, more than a working session.
The round now runs on the global routes, ahead of the one detailed route,
and a threshold-voltage swap stage on the routed layout mends what the
route leaves without touching metal (flow commit ``95a719f``).

The stages ran one target at a time: ``make place`` (17:41 to 18:00 UTC,
synthesis 3 min, global placement 7.5 min), ``make grt`` (the tree 10 min,
global routing with its repair 28 min), ``make eco`` (two passes of about 4
and 5 min), ``make route`` on 14 threads from 19:19, then ``make signoff
SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record`` for the swap stage, the final
stage, the views, the sign-off run and the project's checks. The tree and
the global routes are the same as r11's, to the printed figure.

2. ECO round on the global routes
=================================

The round reads the global routes' parasitics and judges its clock changes
on placement estimates added to them, as it did on the extraction before.
A first pass alone left the global routes at:

.. code-block:: text

   repaired         setup     15.3 ps   hold    -42.5 ps   setup TNS        0.0 ps
   port registers   mean 762.2 ps, worst -69.1 ps at dmrs_loader.input_link_last$_SDFF_PP0_, at global route

The pass had hung ``dmrs_loader.input_link_last`` on the higher tree net
``clknet_3_6_0_clk_core_regs`` and planned it at 746.8 ps; that net's new
global route brought it to 693.1 ps, and its hold paths into
``point_link_last`` with it. r14's round had missed on the same register
after its reroute (planned within 41.3 ps, read -44.7 ps). The round now
runs twice, the second pass on the first one's global routes:

=====================================  ==================  ==================
Figure at global route                 pass 1              pass 2
=====================================  ==================  ==================
setup at the start                     -6.9 ps             +15.3 ps
hold at the start                      -23.2 ps            -42.5 ps
hold endpoints under 10 ps             717                 26
port registers from the mean, start    +75.5 ps            -69.4 ps
port registers moved                   36                  4
early port registers delayed           70                  11
hold endpoints given delay cells       899                 51
setup at the end                       +15.3 ps            +15.3 ps
hold at the end                        -42.5 ps            +4.1 ps
port registers from the mean, end      -69.1 ps            +24.1 ps
=====================================  ==================  ==================

The global routes read the tree's mean latency at 762 ps where r11's and
r14's extractions read 670 ps, so the round balances on relative arrivals
only. Global routing had no overflow (M2 54.8%, M3 43.5% of capacity).

3. Detailed route and swaps
===========================

The detailed route (14 threads) converged to no violation in seven
passes, in 2 h 16 min of routing and a stage of 2 h 23 min, with 32.8 GB
at the peak; r11's took 3 h 30 min with the machine shared. Wire 554,827
um, 926,592 vias.

=====  ==========  =======  ====================
Pass   Violations  Time     r11
=====  ==========  =======  ====================
0      22,089      34 min   21,422, 50 min
1      2,492       51 min   2,497, 78 min
2      1,507       30 min   1,473, 46 min
3      42          15 min   27, 25 min
4      7           2 min    5
5      7           1 min    5
6      0           4 min    0
=====  ==========  =======  ====================

The swap stage read the extraction of the routed layout (made in a
session of its own) for both corners and changed four cells, no wire:

.. code-block:: text

   routed           setup      9.4 ps   hold     -1.7 ps   setup TNS        0.0 ps
       clock  clkbuf_leaf_11_power_profile.detector.clk_regs   BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, slew 80.0 -> 70.8 ps at power_profile.profile_address[7]$_SDFF_PP0_/CLK
       clock  clkbuf_4_15__f_tap_state.tracker_clock_regs      BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, slew 95.5 -> 90.7 ps at tap_tracker.history_zero.memory/clk
       hold   fft_control.buffer0_address[6]$_SDFF_PP0_        SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R  -1.7 -> +10.1 ps
   swapped          setup      9.4 ps   hold      2.6 ps   setup TNS        0.0 ps

The routed layout kept 5.9 of the round's 15.3 ps of setup and lost 5.8
of its 4.1 ps of hold at global route. The first clock swap is on the pin
whose slew failed the typical corner's limit in r14 (61.6 ps against 60).
The final report counts 95,060 cells without fill, taps and SRAMs (11,370
flops).

4. First sign-off run
=====================

``make signoff`` went on from the stamped route at commit ``5b388e8`` to
the swap stage, the final stage, the views and ``signoff run -j 15``,
which was stopped after 12 min, once these groups had reported:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 297 s
           fail slew/func/SS: 2 pins over; worst _125206_/A1 0.3341 ns (at most 0.32), _125204_/Y 0.3305 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed, 305 s
           fail pending/setup/func/*: nothing fails under the pending row muscovite:slack:setup/func/*: remove the row
           fail pending/hold/func/*: nothing fails under the pending row muscovite:slack:hold/func/*: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row muscovite:slack:hold/shift/*: remove the row
   PASS  lvs          7 of 7 items passed, 605 s
   FAIL  clocks       16 of 17 items passed, 696 s
           fail pending/slew/*: nothing fails under the pending row muscovite:clocks:slew/*: remove the row

Setup and hold pass in both modes at SS, TT and FF, and clock-pin slew at
TT and port skew pass; the four pending rows that r14 left had nothing
under them and were removed. Lock, placement, size, structure, design,
bench, grid, coverage, macros, crossings, parasitics, corners, lvs,
constrained, exceptions and sdc passed too. The one new miss is the slew
of ``_125204_`` (an ``AO21x1`` of RVT in ``fft_control``'s readout), 334.1
ps at its load against 320, the same net as r11's 335.2 ps. r14's round
had sized it up on its extraction; on the global routes it read under 93%
of the limit, so the round left it. The swap stage now also takes the
driver of every net over 95% of the limit to a faster flavour; on the
routed layout this took ``_125204_`` to SLVT and the net to 240.5 ps (a
run of the stage that wrote nothing), and ``place11328``'s net from 306.0
to 303.3 ps.

5. Sign-off run
===============

``make signoff SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record`` at commit
``112a912``, from the stamped route: the swap stage again (the four swaps
above and the two data-slew swaps), the final stage, the views, the whole
sign-off run (39 min) and the project's checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 323 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1459 s
   PASS  routing      6 of 6 items passed, 1507 s
   SIGNOFF PASS muscovite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the sign-off runs of r14 and r15 (worst over both
modes).

=================================  ======================  ======================
Item                               r14                     r15
=================================  ======================  ======================
verdict                            FAIL                    PASS
setup at SS / TT / FF              -0.5 / n/a / n/a ps     +9.4 / +193.7 / +273.3 ps
hold at SS / TT / FF               -6.3 / -1.4 / -5.0 ps   +23.1 / +13.2 / +2.6 ps
port skew, clk_core, SS            pass (limit 50 ps)      43.0 ps
clock-pin slew at TT               61.6 ps                 56.1 ps
data slew at SS                    pass                    300.7 ps (limit 320)
static IR drop VDD / VSS           pass                    0.252% / 0.291%
wire length                        554,836 um              554,828 um
power (workload, TT)               21.958 mW               22.105 mW
=================================  ======================  ======================

The worst setup path runs from ``core_reset_sync.reset_out`` to
``lane[2].tap_lane.product_q[10]``; the worst hold path at FF from
``tap_tracker.bank_gain[21]`` into a ``tap_state`` gain register. Mutant
32 still survives, as listed.

6. Project checks
=================

Run by ``make signoff`` after the sign-off run, on the final netlist,
database and slow-corner SPEF. The target then failed on the clock and
power checks.

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            pass    31,476 samples of control outputs, none unknown
check-gating     pass    98.79% of flops behind a clock gate
check-vt         pass    SLVT 16.12%, LVT 22.27%, RVT 61.61%
check-clock      fail    SS mean 671.4 ps (max 775.6), skew 158.7 ps, port
                         registers within 40.3 ps against its 30; FF mean
                         378.4 ps, within 23.6 ps
check-power      fail    full load 17.048 mW; idle 11.29%, partial 45.61%
                         against 45%
check-ir         pass    VDD 0.382%, VSS 0.406%
check-scan       pass    16 chains of 710 and 711 flops shifted through on
                         the final netlist, none failing
===============  ======  ===================================================

7. Not checked
==============

The stages ran one ``make`` target at a time, with the ECO stage run once
more after its second pass was added and the sign-off run stopped once,
so the whole rebuild has not run as one ``make signoff`` from an empty
build folder; every stamp was written from committed content. The swap
stage judges the typical corner's clock-pin slew by a slow-corner bound
of 80 ps, taken from the slew tables, and the pin it mended read 80.0 ps.
The ECO round's clock changes are planned on the global routes, whose
latency reads about 90 ps above the extraction; the port registers came
out 16 ps wider than planned, which the project's clock check fails.
