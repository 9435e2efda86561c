..
   ----------------------------------------------------------------------
   r18_frozen_rtl_signoff.rst    Frozen RTL rebuilt from an empty build folder
   ----------------------------------------------------------------------

###################################################################
r18: the frozen RTL rebuilt from an empty build folder to sign-off
###################################################################

1. What was run
===============

The build folder was emptied and the frozen RTL (``1b01538``) was built
again from committed files on 8 threads, with detailed routing and the
mend step on 14. The stages ran as four ``make`` commands, each going on from the stamps
of the one before, since flow scripts changed while the build was running:

=================================  =============  =======================================================
Command                            Commit         Stages run
=================================  =============  =======================================================
``make grt``, 05:33 UTC            ``5a6bbb2``    synth, floorplan, global, scan, place, checks, cts, grt
``make signoff``, 06:26 UTC        ``25688fd``    eco (two passes), route, swap; the swap stage failed
                                                  its clock-slew check
``make signoff``, 09:06 UTC        ``77d0cdc``    swap with a new mend step; stopped after 80 minutes
``make swapped-signoff``, 10:34    ``42fca4d``    final stage, views, sign-off and the project's checks
                                                  on the swap stage's database of the second command
=================================  =============  =======================================================

The ECO round's port-register plan (``c850733``) changed between the
first two commands. No input of the stages up to global route changed, so
their stamps stood, and the tree, the global routes and every figure up to
the ECO round are r17's to the printed figure. The mend step was taken out
again at ``42fca4d``, so the flow there is that of the second command with
a new target.

2. ECO round on the global routes
=================================

On r17 the round planned a buffer of their own for 22 ``dmrs_loader``
input registers that the tree step had left on two trunk nets with 121 to
146 ps of clock slew at SS, placed among them. Its input was then the far
end of the trunk, and they came out 26 to 56 ps late. The second pass hung
them back on the trunk and ended at +48.9 ps. A dry run on r17's global
routes showed the buffer's size made no difference (+69 to +71 ps for
BUFx4, x8 and x12). The round now tries the leaf buffer at the trunk's
driver and fed from the net above it, and keeps the option planned
nearest the mean. A pin is no longer hung on a net where its slew would
exceed the far-pin bound, and early port registers are delayed from half
the band (12.5 ps) on.

.. code-block:: text

   port leaf  port_leaf16688 (BUFx12) for 16 registers: +43.9 / +28.5 / -1.0 ps from the mean
              halfway / at the driver / from above of clkbuf_3_3_0_clk_core_regs; from above taken

The table gives the figures at global route (flops' mean 683.9 ps).

=====================================  ============  ============  ============
Figure at global route                 r17, pass 2   r18, pass 1   r18, pass 2
=====================================  ============  ============  ============
setup at the end                       +17.7 ps      +17.7 ps      +17.7 ps
hold at the end                        -7.6 ps       -4.3 ps       +5.5 ps
port registers moved                   21            24            4
early port registers delayed           0             4             17
hold endpoints given delay cells       16            1,026         30
port registers from the mean, end      +48.9 ps      -23.6 ps      +17.7 ps
=====================================  ============  ============  ============

The two passes took 10 and 8 minutes.

3. Detailed route
=================

The detailed route (14 threads) converged to no violation in seven
passes, in a stage of 2 h 11 min with 33.2 GB at the peak. Wire 563,403
um, 981,189 vias.

=====  ==========  =======  ============
Pass   Violations  Time     r15
=====  ==========  =======  ============
0      22,781      34 min   22,089
1      2,616       47 min   2,492
2      1,413       28 min   1,507
3      38          13 min   42
4      5           1 min    7
5      5           0 min    7
6      0           1 min    0
=====  ==========  =======  ============

4. Swap stage
=============

The swap stage read the routed layout's extraction at both corners and
timed the typical corner's clock-pin slew in a session of its own:

.. code-block:: text

   clock pins 12060, worst slew 90.8 ps at tap_tracker.rotation_table.direct_value[1]$_DFF_P_/CLK
   drivers of pins over 57.0 ps: 4, pins over the 60.0 ps limit: 14
   routed           setup     -3.1 ps   hold      0.8 ps   setup TNS       -3.1 ps
   swapped          setup      3.5 ps   hold      2.0 ps   setup TNS        0.0 ps
   clock pins 12060, worst slew 88.3 ps at tap_tracker.rotation_table.direct_value[1]$_DFF_P_/CLK
   FAIL
   clock_slew_typical: 12 clock pins over 60.0 ps at the typical corner

Four clock drivers and seven data cells were swapped, which mended setup
and hold but left 12 register clock pins over the limit on two nets:

=====================================================  =========  ==========================================
Net driver                                             Worst, TT  Cause
=====================================================  =========  ==========================================
``clkbuf_4_15_0_tap_state.tracker_clock_regs``         88.3 ps    also drives ``history_zero``'s clock pin,
(BUFx12, SLVT after the swap)                                     101 um away (156.6 ps there); 8
                                                                  ``rotation_table`` registers over 60 ps
``port_leaf17724`` (BUFx12, SLVT after the swap)       62.0 ps    the ECO round's second-pass port leaf, fed
                                                                  from above at the trunk's driver, 65 to 73
                                                                  um from its 4 ``dmrs_loader`` registers
=====================================================  =========  ==========================================

The tree step hangs each tap history SRAM on the leaf of the tracker tree
whose driver is nearest its clock pin, and on this RTL the nearest is 103
and 107 um away in the centre of the die (r15's tree was built for the RTL
before the revision). The SRAM pins' own slew lies within their tables and
is not held to the limit, but the long wire slows the registers beside the
driver. The ECO round's second pass placed its port leaf at the driver of
the first pass's leaf, which is the trunk driver, 34 um further from the
registers than the halfway option, which it planned 2.3 ps further from
the mean (+7.4 ps against +5.1 ps with its one delay step). The round's
plan judges arrival only and has no slew bound for the leaves it builds.

A mend step was written (``77d0cdc``): a BUFx12 of its own for each SRAM
clock pin more than 50 um from its driver, placed at the driver, and a
move halfway towards its loads for a listed driver still over the limit,
with unchanged cells locked and only the changed nets routed again. It
changed two SRAM pins and two drivers and destroyed the wires of 8 nets,
but its detailed route found violations over the whole die in its first
pass and did not clear them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2120.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   Metal Spacing     1052    991      2      0      4      0      0
   ...
       Completing 60% with 2092 violations.

The first pass took 45 minutes and the second was at 60% after 20 more,
so the step was stopped and taken out of the flow. The cause of the M1 and
M2 spacing misses, away from the changed nets, was not found.

5. Sign-off of the swapped layout
=================================

``make swapped-signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` at
``42fca4d`` ran the final stage, the views, ``signoff run`` (59 minutes)
and the project's checks beside it on the swap stage's database.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 804 s
           fail slew/func/TT: 88.288 ps (at most 60), tap_tracker.rotation_table.direct_value[1]$_DFF_P_/CLK; 12 of 12061 pins over
           fail slew/shift/TT: 88.288 ps (at most 60), tap_tracker.rotation_table.direct_value[1]$_DFF_P_/CLK; 12 of 12061 pins over
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 33478 (at most 32164)
   SIGNOFF FAIL muscovite (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, among them slack, electrical, routing, drc, lvs,
ir, power, bench (16 items), gatesim (24 items), equiv, rtl and mutants.
The die-area miss is new: the floorplan sizes the core from
``FLOORPLAN_UTILIZATION`` (0.54) of the synthesized area, so the revised
RTL's larger netlist grew the die to 230.04 x 145.53 um from the frozen
225.612 x 142.560 um. It went unnoticed in r16 and r17, which stopped
before sign-off. The outline has to be given as fixed die and core areas.

The table gives sign-off's figures for the two clocks at each corner,
the same in function and shift mode except setup.

=============================  ==========  ==========  ==========
Figure                         SS          TT          FF
=============================  ==========  ==========  ==========
setup, function mode           +3.5 ps     +194.8 ps   +277.9 ps
setup, shift mode              +440.3 ps   +458.5 ps   +468.6 ps
hold, both modes               +19.1 ps    +13.9 ps    +2.0 ps
``clk_core`` mean arrival      573.1 ps    412.4 ps    322.9 ps
``clk_reg`` mean arrival       158.8 ps    114.0 ps    88.8 ps
=============================  ==========  ==========  ==========

The port registers of ``clk_core`` lie within 26.5 ps of the mean, against
50 ps (r15: 43.0 ps), and register skew is 139.4 ps. Synthesis gave 92,751
cells (87,024 logic, 12,060 registers), and the final layout has 99,442
cells (13,297 um2, 59.7% of the core), 563,403 um of wire and 981,189
vias. Power over the workload is 21.910 mW at TT, 13.921 mW of it in the
SRAMs, and sign-off's static drop 0.83%.

6. Project checks
=================

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            fail    6,000 of 31,476 samples unknown: ``dmrs_ready``,
                         ``coef_valid``, ``coef_first``, ``coef_last`` at
                         edge 5, ``scan_out[5:0]`` throughout
check-gating     pass    98.73% of flops behind a clock gate
check-vt         pass    SLVT 17.33%, LVT 21.92%, RVT 60.76%
report-clock     done    SS mean 612.3 ps, latest 675.5, skew 145.4 ps;
                         FF mean 344.0 ps, latest 388.6, skew 93.8 ps
check-power      fail    full load 16.658 mW; idle 11.16%, partial 45.03%
                         against 45%
check-ir         pass    VDD 0.535%, VSS 0.743%
check-scan       pass    16 chains of 753 and 754 flops shifted through on
                         the final netlist, none failing
===============  ======  ===================================================

The xprop misses were not analysed. The four outputs are unknown one edge
before the check bench expects them known, which fits the extra edge of
the per-unit reset copies (interface section 3.1 moved by one edge), and
the six scan outputs are likely chain ends on flops without a reset. Both
are causes to confirm, not findings.

The power breakdown (``make power-breakdown``) on the final netlist with
its SPEF gives the tables below.

Standard-cell power of r18 by cell group at typical, with the share of each load's standard-cell total. The SRAM macros (idle 0.644, partial 3.801, full 6.694 mW) are outside that total.

================================  =======  ======  ==========  =========  =======  ======  ============
Group                             idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
================================  =======  ======  ==========  =========  =======  ======  ============
Clock gates (ICG)                   0.010     0.5       0.028        0.4    0.047     0.3         60.3%
Clock tree buffers and inverters    0.508    27.3       1.534       20.4    2.886    17.3         53.1%
Clock balancing and delay cells     0.495    26.6       0.678        9.0    0.856     5.1         79.1%
Register clock pins                 0.189    10.1       1.384       18.4    2.939    17.6         47.1%
Registers, data and output          0.104     5.6       0.827       11.0    1.911    11.5         43.3%
Hold and delay cells                0.178     9.6       0.264        3.5    0.328     2.0         80.3%
Repair buffers                      0.025     1.3       0.397        5.3    1.091     6.5         36.4%
Port and scan buffers               0.049     2.6       0.058        0.8    0.063     0.4         92.0%
Logic                               0.302    16.2       2.333       31.1    6.538    39.2         35.7%
Standard cells                      1.860   100.0       7.502      100.0   16.660   100.0         45.0%
================================  =======  ======  ==========  =========  =======  ======  ============

The same power by unit. Each unnamed cell is shared among the units of the registers, clock gates and macros that its output reaches, equally over its loads. A cell that reaches none takes the shares of the cells that drive it.

===================  =======  ======  ==========  =========  =======  ======  ============
Unit                 idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
===================  =======  ======  ==========  =========  =======  ======  ============
dmrs_loader            0.640    34.4       0.687        9.2    0.680     4.1        101.0%
fft_control            0.032     1.7       1.486       19.8    2.882    17.3         51.6%
fft_butterfly          0.040     2.2       1.640       21.9    3.253    19.5         50.4%
twiddle_rom            0.044     2.4       0.290        3.9    0.619     3.7         46.9%
power_profile          0.047     2.5       0.179        2.4    0.330     2.0         54.2%
tap_detector           0.040     2.2       0.068        0.9    0.089     0.5         76.9%
tap_tracker            0.093     5.0       0.302        4.0    0.496     3.0         60.9%
tap_state              0.045     2.4       0.060        0.8    0.073     0.4         81.6%
lane[0].tap_lane       0.048     2.6       0.827       11.0    1.609     9.7         51.4%
lane[1].tap_lane       0.064     3.5       0.064        0.9    1.731    10.4          3.7%
lane[2].tap_lane       0.059     3.2       0.060        0.8    1.908    11.5          3.1%
lane[3].tap_lane       0.053     2.9       0.887       11.8    1.726    10.4         51.4%
lane_sum               0.053     2.9       0.225        3.0    0.418     2.5         53.9%
coef_output            0.024     1.3       0.141        1.9    0.253     1.5         55.9%
symbol_sequencer       0.308    16.6       0.316        4.2    0.323     1.9         97.9%
reg_port               0.027     1.5       0.027        0.4    0.027     0.2        100.2%
reg_bank               0.189    10.2       0.188        2.5    0.190     1.1         99.2%
core_reset_sync        0.046     2.5       0.045        0.6    0.045     0.3        101.1%
register_reset_sync    0.008     0.4       0.008        0.1    0.008     0.0        100.0%
Standard cells         1.860   100.0       7.502      100.0   16.660   100.0         45.0%
===================  =======  ======  ==========  =========  =======  ======  ============

Partial load missed by 0.03 points. The clock network (gates, tree,
balancing cells and register pins) is 3.624 mW of the partial load's
7.502 mW, and ``dmrs_loader`` (0.687 mW) and ``symbol_sequencer`` (0.316
mW) draw the same power in every load. Against r17's estimate at global
route (44.83%) the routed layout added 0.2 points.

7. Not checked
==============

The rebuild did not run as one ``make signoff``, and the layout signed off
is the swap stage's output after a failed check, reached by a target
outside the stamps. ``signoff run --release`` was not run, since the
layout is not signed off. The hand-off views of this run were not read
back with ``make check-views``, and the integration notes keep r15's pin
positions, which the larger die moves. The mend step's violations were
not analysed.
