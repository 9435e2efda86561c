..
   ----------------------------------------------------------------------
   r20_release_signoff.rst    Cheaper tree delay buffers and load-pin slew repair, one make signoff
   ----------------------------------------------------------------------

######################################################################
r20: cheaper tree delay buffers and load-pin slew repair, make signoff
######################################################################

1. What was run
===============

The build folder was emptied and one command was started at 21:40 UTC at
commit ``721dfe3``, on 8 threads, with detailed routing on 14 and sign-off
on 11::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

The RTL is the frozen ``1b01538``. The command was stopped twice and
started again in the same build folder, each time after a flow file of a
later stage changed; each restart reran only the stages whose inputs'
content had changed, as the stage hashes decide:

=========  =========  ============================================  ==================
Start      Commit     Why it was stopped                            Stages it reran
=========  =========  ============================================  ==================
21:40      721dfe3    (from empty)                                  synthesis to tree
22:10      f65a2a0    its tree builder still inserted 140 delay     tree onwards
                      buffers (BUFx8) with ``-delay_buffer_derate
                      0``; the flag was dropped and the buffers
                      resized instead
22:44      cae27ff    its ECO round found no slow net at 85% of     ECO round onwards
                      320 ps, with 13 nets of 24 loads or more
                      between 224 and 255 ps at global route
=========  =========  ============================================  ==================

Synthesis, floorplan, global placement, scan stitching, placement and the
placement checks were not run again: their inputs are equal at
``721dfe3`` and ``cae27ff``, which the stage hashes confirm. Every result
below therefore comes from the flow files of ``cae27ff``.

The changes against run r19, each from a miss of r19:

=====================================  ==========================================  ===========
Change                                 r19 miss                                    Commit
=====================================  ==========================================  ===========
The stitcher puts a BUFx2 between      16 ``scan_out`` ports with no buffer        ``29234bf``
each chain-end gate and its port
The tree builder's delay buffers are   partial load 45.13% against 45%; 84 of      ``f65a2a0``
resized in place from BUFx8 to BUFx2   these buffers drew 0.440 mW at idle, in
(one load) or BUFx4 (more)             every load
The ECO round judges slew at every     27 pins over 320 ps at SS on two nets of    ``721dfe3``,
load pin, at 70% of 320 ps, and        90 and 96 loads, which the round had held   ``cae27ff``
splits a slow net of 16 loads or       under 93% at their drivers
more behind a BUFx8 at its far half
=====================================  ==========================================  ===========

Stage times, from the stage logs (the first two tree and ECO attempts,
stopped, are left out):

=======================================  ==========  ==========
Stage                                    Ended       Took
=======================================  ==========  ==========
synthesis                                21:44       4 min
floorplan                                21:47       2.5 min
global placement and flow check          21:56       9 min
scan stitch, placement, checks           22:02       6 min
clock tree (second start)                22:18       8 min
global route                             22:36       17 min
ECO round, two passes (third start)      22:57       6 + 6 min
detailed route                           01:30       2 h 33 min
fill, extraction, swap stage             01:37       7 min
=======================================  ==========  ==========

2. Floorplan and placement
==========================

The floorplan and placement stages are r19's in all but the stitcher's
port buffers: 92,751 cells at synthesis, 11,592.2 um2 of standard cells
and 5,617.9 um2 of SRAMs on the fixed core of 221.292 x 138.240 um, 56.26%
at the start. The floorplan check passed on the placement. ``make
check-failures`` was run on this placement (section 8).

3. Clock tree
=============

.. code-block:: text

   [INFO FLW-0956] SRAM tap_tracker.history_one.memory clocked by sram_clock11172 beside clkbuf_4_11__f_tap_state.tracker_clock_regs, 111.9 um from its pin
   [INFO FLW-0956] SRAM tap_tracker.history_zero.memory clocked by sram_clock11173 beside clkbuf_4_15__f_tap_state.tracker_clock_regs, 123.2 um from its pin
   [INFO FLW-0957] Tree builder's delay buffers resized: BUFx2_ASAP7_75t_L 113 BUFx4_ASAP7_75t_L 30
   [INFO FLW-0952] Round 0: 246 delay buffers towards 696.1 ps; arrivals were 571.6 to 748.6 ps, 5% and 95% at 605.3 and 717.7 ps
   [INFO FLW-0952] Round 1: 146 delay buffers towards 695.1 ps; arrivals were 597.0 to 748.3 ps, 5% and 95% at 661.4 and 717.6 ps
   [INFO FLW-0952] Round 2: 78 delay buffers towards 696.2 ps; arrivals were 614.8 to 748.3 ps, 5% and 95% at 675.6 and 717.6 ps
   [INFO FLW-0953] Register arrivals 614.8 to 748.3 ps, 5% and 95% at 676.7 and 717.6 ps, mean 687.8 ps
   [INFO FLW-0951] Port registers: 4 of 166 moved to earlier leaves, 4 a level up the tree and 18 delayed; 11.6 ps from the mean of 687.8 ps at worst, 15.2 ps before

The first start's tree, built with ``-delay_buffer_derate 0``, had 140
delay buffers on ``clk_core`` and 3 on ``clk_reg`` from the tree builder,
all BUFx8: the option does not reach the builder's balancing of gated
subtrees. Of the 143, some stand on the free clock ahead of the free
registers' subtrees (``clkbuf_regs_*``) and ahead of fine gates of the
free-running units, the rest below unit gates. The tree step now resizes
each in place. The tree ended at +0.65 ps of setup and +1.90 ps of hold
(placement parasitics; r19 +0.97 and +5.04).

``make check-power`` on this tree (``4_cts.odb``, placement parasitics)
read idle 9.38% and partial 43.74% of a full load of 16.335 mW, against
11.02% and 44.78% on r19's tree.

4. Global route and ECO round
=============================

Global route ended with no overflow (M2 57.5% used, M3 43.3%, 708,935 um).
The ECO round's first pass, with the load-pin slew judged at 70% of 320
ps:

.. code-block:: text

   [INFO FLW-0970] global route     setup     20.4 ps   hold      1.4 ps   setup TNS        0.0 ps
   [INFO FLW-0970] slow drivers     36 over 70% of 320 ps at global route
   [INFO FLW-0970]     slew 255.2 ps of 320.0 at place10676 (BUFx10_ASAP7_75t_L, 68 loads): far 34 loads behind a BUFx8_ASAP7_75t_L
   [INFO FLW-0970]     slew 233.7 ps of 320.0 at place8910 (BUFx5_ASAP7_75t_L, 104 loads): far 52 loads behind a BUFx8_ASAP7_75t_L
   [INFO FLW-0970] slew             13 nets split
   [INFO FLW-0970] slew             19 drivers sized up
   [INFO FLW-0970] hold             1092 endpoints given delay cells (244 on paths through moved clock pins, to 20 ps), 4 left for setup
   ... second pass
   [INFO FLW-0970] slow drivers     5 over 70% of 320 ps at global route
   [INFO FLW-0970] repaired         setup     17.2 ps   hold      6.9 ps   setup TNS        0.0 ps
   [INFO FLW-0970] port registers   mean 725.4 ps, worst +21.6 ps at tap_state.banks[0].lanes[1].links[5].gain[26]$_DFFE_PP_, at global route

Four ``OAI21x1`` drivers over the share (224 to 238 ps) have no stronger
cell of their family, and were left to the extraction's check in the swap
stage; the second pass found them and one more, which it sized up. The second start of the round,
with the share at 85%, had found no net over it.

5. Detailed route and swap stage
================================

The detailed route (14 threads) converged to no violation in seven
passes, in 2 h 33 min with 33.1 GB at the peak. Wire 547,817 um, 975,053
vias.

=====  ==========  ============
Pass   Violations  r19
=====  ==========  ============
0      22,876      22,932
1      2,709       2,699
2      1,715       1,519
3      33          44
4      4           2
5      4           2
6      0           0
=====  ==========  ============

The swap stage, on the extraction:

.. code-block:: text

   clock pins 12060, worst slew 53.2 ps at fft_control.buffer0_chip_enable$_SDFF_PP0_/CLK
   drivers of pins over 57.0 ps: 0, pins over the 60.0 ps limit: 0
   [INFO FLW-0980] routed           setup      0.7 ps   hold     -4.1 ps   setup TNS        0.0 ps
   [INFO FLW-0980] data slew        0 nets over 95% of 320 ps, 0 drivers swapped
   [INFO FLW-0980] setup            1 endpoints under 2 ps, 1 swaps
   [INFO FLW-0980] hold             29 endpoints under 2 ps, 32 swaps
   [INFO FLW-0980] swapped          setup      5.8 ps   hold      1.9 ps   setup TNS        0.0 ps

No data net read over 95% of 320 ps on the extraction (r19: two, at 372.4
and 324.8 ps).

6. Sign-off
===========

``signoff run`` (11 threads, ``--record``) started at 01:50 on the views of
the final stage and ended at 02:49, with the project's checks beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 531 s
   PASS  slack        36 of 36 items passed, 538 s
   PASS  clocks       16 of 16 items passed, 1066 s
   PASS  routing      6 of 6 items passed, 1607 s
   PASS  power        4 of 4 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2437 s
   PASS  gatesim      24 of 24 items passed, 2711 s
   PASS  rtl          6 of 6 items passed, 3431 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS muscovite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (lock, placement, size, design, structure, bench, grid,
crossings, coverage, macros, equiv, parasitics, corners, lvs, constrained,
exceptions, sdc) passed as well. Sign-off's figures (``report.json``):

=============================  ==========  ==========  ==========
Figure                         SS          TT          FF
=============================  ==========  ==========  ==========
setup, function mode           +5.8 ps     +202.3 ps   +283.0 ps
setup, shift mode              +452.0 ps   +466.8 ps   +474.0 ps
hold, function mode            +5.0 ps     +6.7 ps     +1.9 ps
hold, shift mode               +5.0 ps     +6.7 ps     +1.9 ps
``clk_core`` mean arrival      594.5 ps    420.8 ps    324.1 ps
``clk_reg`` mean arrival       145.1 ps    104.4 ps    81.4 ps
=============================  ==========  ==========  ==========

Port skew 27.1 ps (limit 50), register skew 145.3 ps, worst clock-pin slew
53.2 ps at TT (limit 60). Synthesis gave 92,751 cells (87,024 logic,
12,060 registers); the layout has 99,929 placed cells (13,311.9 um2, 62.2%
of the core), 547,818 um of wire and 975,053 vias, and the die is
225.612 x 142.560 um (32,163.2 um2, goal 32,164). Power over the workload
is 21.653 mW at TT, 13.920 mW of it in the SRAMs; static drop 0.45%. The
deck ran on 69 of the die's 345 windows, as sign-off draws them; 29,022
markers in 14 rules that stock blocks break too were not judged. The
mutants group lists survivors 26 and 104, which ``make mutant-proofs``
proves equivalent (row ``mutant-survivors``).

7. Project checks
=================

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            pass    0 of 31,471 samples unknown
check-gating     pass    98.73% of flops behind a clock gate
check-vt         pass    SLVT 17.28%, LVT 22.02%, RVT 60.70%
report-clock     done    SS mean 634.4 ps, latest 703.6, skew 155.0 ps;
                         FF mean 345.0 ps, latest 386.2, skew 87.5 ps
check-power      pass    full load 16.361 mW; idle 9.92%, partial 44.12%
check-ir         pass    VDD 2.75 mV (0.393%), VSS 3.15 mV (0.450%)
check-scan       pass    16 chains of 753 and 754 flops shifted through on
                         the final netlist, none failing
===============  ======  ===================================================

``report-clock`` reports the flops' late arrival; its means lie 40 ps
(SS) and 21 ps (FF) above sign-off's mean arrival, whose own definition
was not read, so the gap is not explained here.

8. Power by group and unit
==========================

``make power-breakdown`` on the final database with its SPEF and the
activity that ``check-power`` left, at TT. Each window's total equals
``report_power`` within 0.0013 mW.

================================  =======  ======  ==========  =========  =======  ======  ============
Group                             idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
================================  =======  ======  ==========  =========  =======  ======  ============
Clock gates (ICG)                   0.010     0.6       0.027        0.4    0.045     0.3         61.0%
Clock tree buffers and inverters    0.464    28.6       1.470       20.4    2.823    17.3         52.1%
Clock balancing and delay cells     0.297    18.3       0.464        6.4    0.641     3.9         72.4%
Register clock pins                 0.188    11.6       1.383       19.2    2.938    18.0         47.1%
Registers, data and output          0.103     6.3       0.804       11.1    1.866    11.4         43.1%
Hold and delay cells                0.187    11.5       0.294        4.1    0.380     2.3         77.4%
Repair buffers                      0.016     1.0       0.397        5.5    1.094     6.7         36.3%
Port and scan buffers               0.051     3.1       0.061        0.8    0.067     0.4         91.0%
Logic                               0.306    18.9       2.318       32.1    6.510    39.8         35.6%
Standard cells                      1.623   100.0       7.219      100.0   16.362   100.0         44.1%
================================  =======  ======  ==========  =========  =======  ======  ============

The SRAM macros drew 0.644, 3.801 and 6.694 mW apart from these totals.
Standard-cell leakage is 0.312, 0.275 and 0.248 mW of the three totals.
By unit, the free-running ``dmrs_loader`` (0.573 mW), ``symbol_sequencer``
(0.251) and ``reg_bank`` (0.142) draw the same in every load, 60% of the
idle load; the two lanes that the partial load disables draw 0.043 and
0.048 mW there. The whole unit table is in the build folder
(``build/signoff/checks/power_breakdown/tables.rst``); the specification's
section 11.5 carries the groups.

9. Views read back
==================

``make check-views`` (``scripts/check_views.tcl`` and
``scripts/check_views_liberty.py``) on the views of ``make views``:

.. code-block:: text

   PASS  a-size     LEF 225.612 x 142.560, die 225.612 x 142.560, GDS 225.612 x 142.560 um (1/1000 um units)
   PASS  b-names    200 signal pins, 200 in the interface
   PASS  b-edges    every pin on its edge: north M5 32, south M5 88, west M4 80
   PASS  b-layers   south and north on M5, west on M4
   PASS  b-order    south, 88 pins west to east as the interface orders them
   PASS  c-obs      OBS on M1 to M7 over 0.000 0.000 223.452 142.560 um holds every GDS shape of those layers, open at the edge: east 2.160 um
   PASS  c-lef-top  no LEF shape on V7, M8, V8, M9, V9, Pad
   PASS  c-gds-top  no GDS shape on V7, M8, V8, M9, V9
   PASS  d-VSS      21 straps on M7, width 0.544, length 138.258, pitch 10.800 um (3.888 to 219.888)
   PASS  d-VDD      21 straps on M7, width 0.544, length 138.258, pitch 10.800 um (4.504 to 220.504)
   PASS  e-read     muscovite_slow.lib read by the timer: cell muscovite with 213 pins
   PASS  e-read     muscovite_fast.lib read by the timer: cell muscovite with 213 pins
   NOTE  f-sram     3 fakeram_256x128, 2 fakeram_256x64 read with their typical Liberty at both corners
   PASS  e-arcs     slow: every timed port has its arc in muscovite_slow.lib
   NOTE  e-diff     slow: 46 of 46 rows differ from the STA by more than 5 ps
   PASS  e-arcs     fast: every timed port has its arc in muscovite_fast.lib
   NOTE  e-diff     fast: 44 of 46 rows differ from the STA by more than 5 ps

The pin positions in the LEF equal the integration notes' table (r15's
and r19's positions). The Liberty views' clock insertion equals the STA of
the final database without derates (``clk_core`` 440.4 to 601.9 ps at SS,
256.0 to 377.6 ps at FF; ``clk_reg`` 119.6 to 137.5 and 68.9 to 79.3 ps).
Against the STA with the constraints' derates, at SS:

- Every input setup and hold arc equals the STA without derates, and
  differs from it with them by 6 to 43 ps: ``write_timing_model`` leaves
  the 0.95/1.05 derates out.
- The one clock-to-output table per output serves setup and hold. It is
  made from the latest arrival, so for hold it is 43 to 76 ps late (the
  coefficient outputs 71 to 76 ps, ``dmrs_ready`` 61 ps, the register
  port 43 to 45 ps).
- The clock-to-output values of the coefficient outputs, ``dmrs_ready``,
  ``reg_ack`` and ``reg_rdata`` lie 9 to 27 ps above the STA without
  derates (flag ``?``); the cause was not found.
- ``scan_en`` and the ``scan_out`` ports have no arc, since the function
  mode holds ``scan_en`` low.

These stay in ``signoff/pending`` (row ``views-liberty``) and in the
integration notes' limitations. The SRAMs are read with their typical-only
Liberty at both corners, so every view figure that involves them is an
estimate.

10. Checks on bad inputs
========================

``make check-failures`` ran on this build's placement (4 threads, 9 min
25 s). Every check failed on its bad input as required (xprop, gating, vt,
clock, floorplan outline, floorplan plan, power, IR) except the long-chain
floorplan case, whose input could not be built: its script found each
chain's end at the port buffer, before the stitcher's gate. The script now
walks back through buffer and gate (``92b01fa``); built by hand from this
placement, that input made ``check-floorplan`` fail as required
(``scan chains  lengths differ by 2``). The whole of ``make
check-failures`` was not run again after the fix.

11. Not run
===========

The whole ``make signoff`` was not run again from an empty build folder at
the release commit; its stage inputs are those of ``cae27ff``. CI
(``.ci/run``) ran on clean checkouts after this run, in 1,220.7 s and
1,204.1 s (``runs/ci_timings.rst``, section 4).

12. Release run
===============

``signoff run signoff/muscovite.toml --release`` ran once on this build,
from 02:55 to 03:51 UTC on 15 threads (``--out
build/signoff_release/muscovite``), after the pending list had lost the
rows that r20 closed. Its first 29 minutes ran beside a CI run of the
checkout at 2 threads a step. It gave the same groups and figures as the
sign-off above, with the record group compared against
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS muscovite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
