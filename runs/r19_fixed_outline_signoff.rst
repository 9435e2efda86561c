..
   ----------------------------------------------------------------------
   r19_fixed_outline_signoff.rst    Frozen RTL on the fixed outline, one make signoff
   ----------------------------------------------------------------------

######################################################################
r19: the frozen RTL on the fixed outline, one make signoff from empty
######################################################################

1. What was run
===============

The build folder was emptied and one command was started at 15:03 UTC at
commit ``0c1a157``, on 8 threads, with detailed routing on 14 and sign-off
on 11::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

It ran every stage from synthesis to views, then ``signoff run`` with the
project's checks beside it. No flow file changed while it ran; the commits
made during the run touch only the documents, the pending list and
``tests/check_failures.sh``. The RTL is the frozen ``1b01538``.

The commit carries four changes against run r18, each from a miss of r18:

=====================================  ==========================================  ===========
Change                                 r18 miss                                    Commit
=====================================  ==========================================  ===========
Fixed core and die sizes in the        die 230.04 x 145.53 um, 33,478 um2 against  ``61fbac9``
floorplan, utilization reported        the goal of 32,164
Each chain ends at its port through    ``scan_out[5:0]`` unknown throughout the    ``32ae6b6``
an AND with ``scan_en``; the           four-state check; the bench's core check
four-state bench's core check starts   one edge early (it failed on the RTL too)
at edge 6
An SRAM over 30 um from its leaf       88.3 ps of clock-pin slew at TT beside the  ``0c1a157``
driver gets a BUFx12 of its own        driver of a leaf that also drove a tap
beside that driver                     history's 101 um clock wire
A port leaf over 40 um from its        62.0 ps at TT behind a BUFx12 at the trunk  ``0c1a157``
trunk driver gets a BUFx4 stage at     driver, 65 to 73 um from its registers
its registers' centre
The tree step's balancing delays go    0.495 mW of balancing cells at idle (27%    ``0c1a157``
below a unit's gate                    of the idle load)
=====================================  ==========================================  ===========

Stage times, from the stage logs:

=======================================  ==========  ==========
Stage                                    Ended       Took
=======================================  ==========  ==========
synthesis                                15:06       3 min
floorplan                                15:08       2 min
global placement and flow check          15:15       7 min
scan stitch, placement, checks           15:27       12 min
clock tree                               15:39       12 min
global route                             15:56       17 min
ECO round, two passes                    16:10       8 + 6 min
detailed route                           18:22       2 h 12 min
fill, extraction, swap stage             18:32       10 min
final stage and views                    18:48       16 min
sign-off and project checks              20:04       75 min
=======================================  ==========  ==========

2. Floorplan and placement
==========================

The floorplan now takes the frozen outline as given, and reports what the
netlist fills of it:

.. code-block:: text

   standard cells                  92751
   standard cell area            11592.2 um2
   macro area                     5617.9 um2
   core                          221.292 x 138.240 um
   die                           225.612 x 142.560 um
   utilization                     56.26 %

The floorplan check passed on the placement (``3_check_floorplan.log``),
with the outline verdict ``core 221.292 x 138.240 um, die 225.612 x
142.560 um``. Run on the same placement with its die widened to r18's
230.04 x 145.53 um, the check fails on that verdict (``FAIL outline ...
die 230.040 x 145.530 um (33477.7 um2)``), the bad input that
``tests/check_failures.sh`` now carries; the whole of ``make
check-failures`` was not run on this build. The stitcher built 16 chains
of 753 and 754 flops, each ending in ``scan_out_gate_N``.

3. Clock tree, global route and ECO round
=========================================

.. code-block:: text

   [INFO FLW-0956] SRAM tap_tracker.history_one.memory clocked by sram_clock11166 beside clkbuf_4_8__f_tap_state.tracker_clock_regs, 114.9 um from its pin
   [INFO FLW-0956] SRAM tap_tracker.history_zero.memory clocked by sram_clock11167 beside clkbuf_4_15__f_tap_state.tracker_clock_regs, 124.0 um from its pin
   [INFO FLW-0952] Round 0: 263 delay buffers towards 703.9 ps; arrivals were 576.4 to 747.2 ps, 5% and 95% at 613.9 and 711.9 ps
   [INFO FLW-0953] Register arrivals 620.2 to 747.2 ps, 5% and 95% at 685.1 and 711.3 ps, mean 695.8 ps
   [INFO FLW-0951] Port registers: 3 of 166 moved to earlier leaves, 0 a level up the tree and 21 delayed; 12.1 ps from the mean of 695.8 ps at worst, 11.7 ps before

The tree step ended at +0.97 ps of setup and +5.04 ps of hold (placement
parasitics). Global route and the ECO round:

.. code-block:: text

   [INFO FLW-0970] global route     setup     19.3 ps   hold      5.0 ps   setup TNS        0.0 ps
   [INFO FLW-0970] port registers   165 on clk_core, mean 723.9 ps, worst -25.9 ps at dmrs_loader.input_q[15]$_SDFF_PP0_
   [INFO FLW-0970] delayed          73 early port registers; flop mean 723.9 ps, worst +13.5 ps
   [INFO FLW-0970] hold             948 endpoints given delay cells (208 on paths through moved clock pins, to 20 ps), 0 left for setup
   ... second pass
   [INFO FLW-0970] port registers   mean 724.0 ps, worst +13.4 ps at tap_state.banks[0].lanes[1].links[7].gain[18]$_DFFE_PP_, at global route
   [INFO FLW-0970] repaired         setup     19.3 ps   hold      9.9 ps   setup TNS        0.0 ps

The ECO round moved no port register on this tree, so the new BUFx4
stage for far port leaves was not exercised by this run.

4. Detailed route and swap stage
================================

The detailed route (14 threads) converged to no violation in seven
passes, in 2 h 12 min with 33.5 GB at the peak. Wire 547,739 um.

=====  ==========  ============
Pass   Violations  r18
=====  ==========  ============
0      22,932      22,781
1      2,699       2,616
2      1,519       1,413
3      44          38
4      2           5
5      2           5
6      0           0
=====  ==========  ============

The swap stage timed the typical corner's clock pins before and after its
swaps, in sessions of their own:

.. code-block:: text

   clock pins 12060, worst slew 56.1 ps at fft_control.buffer0_chip_enable$_SDFF_PP0_/CLK
   drivers of pins over 57.0 ps: 0, pins over the 60.0 ps limit: 0
   [INFO FLW-0980] routed           setup     -5.9 ps   hold     -3.6 ps   setup TNS       -5.9 ps
   [INFO FLW-0980] swapped          setup      3.2 ps   hold      2.0 ps   setup TNS        0.0 ps

No clock driver needed a swap (r18: 88.3 ps, 12 pins over). One setup
endpoint and two slow data drivers were mended by threshold swaps, and 53
hold endpoints under 2 ps by 52 swaps, 39 of them ``fft_control.hold_first``
flops moved from LVT to RVT.

5. Sign-off
===========

``signoff run`` (11 threads) ended at 20:04, with the project's checks
beside it. From 19:25 to 19:54 a mistaken ``make mend-dry NUM_CORES=2``
ran in the same build folder: the thread count is part of every stage
hash, so it emptied the stamps and rebuilt synthesis to placement over
the results of r19, which slowed sign-off. It rewrote no file from the
clock tree on; its ``1_2_yosys.v`` and ``scan_chains.txt`` were equal to
r19's (compared with a copy taken at 16:27), and the copies were put
back. The mend targets no longer depend on a stamp.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 589 s
           fail slew/func/SS: 27 pins over; worst _168749_/A 0.341 ns (at most 0.32), _164961_/A 0.3409 ns (at most 0.32)
           fail slew/func/FF: 46 pins over; worst _168749_/A 0.37 ns (at most 0.32), _164961_/A 0.3699 ns (at most 0.32)
           (the same at TT, and in shift mode)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ... and 11 more
   FAIL  clocks       16 of 17 items passed, 1246 s
           fail pending/slew/*: nothing fails under the pending row muscovite:clocks:slew/*: remove the row
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row muscovite:goals:die_area_um2: remove the row
   SIGNOFF FAIL muscovite (not signed off): 25 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two misses of r18 are mended: the die-area goal passes (32,163.2 um2,
225.612 x 142.560 um) and the clock-pin slew at TT is 56.1 ps, so their
pending rows failed as stale and have been removed. The new miss is
electrical, from two causes:

- The chain-end AND gates of ``32ae6b6`` drive the scan ports directly;
  sign-off wants a buffer or pad at every port. The stitcher now adds a
  BUFx2 after each gate (``29234bf``), which needs a new build from the
  scan stage.
- Two repair-buffer nets of placement, ``place8235`` (BUFx10, 90
  ``NOR2x1`` loads in a 15 x 10 um box) and ``place10730`` (BUFx24, 96
  ``tap_tracker.history_read_one`` flops), read up to 341 ps at SS and 370
  ps at FF. The ECO round's estimate at global route left them under its
  bound of 93% of 320 ps, and the swap stage, which found them at 372.4
  and 324.8 ps on the extraction, could not mend them by a threshold swap.
  The cause of the gap between the estimate and the extraction was not
  analysed.

Every other group passed. Sign-off's figures:

=============================  ==========  ==========  ==========
Figure                         SS          TT          FF
=============================  ==========  ==========  ==========
setup, function mode           +3.2 ps     +190.7 ps   +278.4 ps
setup, shift mode              +452.3 ps   +466.5 ps   +474.1 ps
hold, both modes               +7.4 ps     +8.0 ps     +2.0 ps
``clk_core`` mean arrival      608.2 ps    433.7 ps    336.6 ps
``clk_reg`` mean arrival       147.7 ps    106.4 ps    83.1 ps
=============================  ==========  ==========  ==========

Port skew 29.5 ps (limit 50), register skew 139.6 ps, worst clock-pin slew
56.14 ps. Synthesis gave 92,751 cells (87,024 logic, 12,060 registers);
the layout has 99,838 placed cells (13,315 um2, 62.2% of the core), 547,740
um of wire and 976,613 vias. Power over the workload is 21.981 mW at TT,
13.920 mW of it in the SRAMs; static drop 0.34%.

6. Project checks
=================

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            pass    0 of 31,471 samples unknown
check-gating     pass    98.73% of flops behind a clock gate
check-vt         pass    SLVT 17.26%, LVT 21.95%, RVT 60.78%
report-clock     done    SS mean 648.6 ps, latest 707.0, skew 147.5 ps;
                         FF mean 358.1 ps, latest 397.1, skew 90.5 ps
check-power      fail    full load 16.707 mW; idle 11.53%, partial 45.13%
                         against 45%
check-ir         pass    VDD 0.393%, VSS 0.360%
check-scan       pass    16 chains shifted through on the final netlist,
                         none failing
===============  ======  ===================================================

Partial-load power is 0.10 points worse than r18's (45.03%). The move of
the tree step's balancing delays below the unit gates read 44.78% at the
tree on placement parasitics (idle 11.02%), against r17's 44.83% at
global route, so it gained little: the breakdown of r19's tree
(``make power-breakdown`` on ``4_cts.odb``) put the balancing cells at
0.523 mW at idle, 0.702 partial and 0.898 full, and 0.440 mW of that in 84
``delaybuf`` BUFx8 cells that the tree builder itself inserts ahead of the
unit gates, toggling in every load. They balance the shallow tree of the
free-running registers against the gated trees, whose insertion is about
700 ps at SS.

A trial on r19's placement built the tree with ``-no_insertion_delay``
(``CTS_ARGS`` on the command line, one thread, in a scratch folder), so
that the tree step's own BUFx2 steps did all the balancing. It needed
1,670 steps and read worse:

================================  ==========  ==========  ==========
At the tree, placement estimates  r19         trial       r18 routed
================================  ==========  ==========  ==========
idle                              11.02%      12.00%      11.16%
partial                           44.78%      45.50%      45.03%
balancing cells, idle             0.523 mW    0.837 mW    0.495 mW
balancing cells, partial          0.702 mW    1.208 mW    0.678 mW
setup after the tree              +0.97 ps    +0.60 ps    n/a
hold after the tree               +5.04 ps    +1.99 ps    n/a
================================  ==========  ==========  ==========

The 461 steps on the free tree drew 0.678 mW at idle by themselves. The
balancing of the free-running units' tree is the cost either way; the
levers left are clock gates for ``dmrs_loader``, ``symbol_sequencer`` and
``reg_bank`` (together 1.1 mW at idle) in the RTL, or a gated tree with
less insertion delay.

7. Mend stage
=============

A mend stage on the swapped database (``flow/mend.tcl``, ``make
mended-signoff``, outside the stamps) was written after the sign-off: a
BUFx2 between each scan gate and its port, and for each net whose load
pins read over 90% of 320 ps on the swap stage's extraction, the half of
its loads farther from the driver behind a BUFx8 at their centre, with
every other cell locked. Its dry run found the two nets (323.3 and 370.0
ps), placed the 18 cells and marked 36 nets for routing. Its detailed
route then assigned tracks to every wire of the design (433,279 vertical
and 309,977 horizontal wires, from 1,020,105 guides) and read 957
violations at 30% of its first pass after ten minutes, as the mend step
of r18 did, so it was stopped. Why the router takes up the whole design
after an incremental global route was not found.

8. Not checked
==============

The layout is not signed off, so no views were read back with ``make
check-views`` and ``signoff run --release`` was not run. ``make
check-failures`` was not run as a whole; its new outline case was run by
hand on r19's placement and failed as it should. The stitcher's port
buffer (``29234bf``) has not been through a layout.
