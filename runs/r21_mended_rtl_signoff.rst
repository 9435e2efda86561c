..
   ----------------------------------------------------------------------
   r21_mended_rtl_signoff.rst    The mended RTL, one make signoff from an empty build folder
   ----------------------------------------------------------------------

####################################################################
r21: the mended RTL, one make signoff from an empty build folder
####################################################################

1. What was run
===============

The build folder was empty (a new checkout) and one command was started at
17:22 UTC at commit ``a0e2168``, on 8 threads, with detailed routing on 14
and sign-off on 11::

   make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

It ran through without a stop. The commits after ``a0e2168`` change no
stage input (the stage hashes; they touch documents, the formal proofs, CI
and the check scripts that no stage reads), so every result below comes
from the flow files of ``a0e2168``.

The changes against run r20:

=======================================  ==========================================  ===========
Change                                   Reason                                      Commit
=======================================  ==========================================  ===========
``reg_bank.v``: the core side of the     a core reset one core cycle after the       ``5cba93c``
register handshake (request              acknowledge rose cleared it; the register
synchronizer, acknowledge and its data)  port then took the host's held request
takes no core reset                      again, and the host's next access was
                                         answered in 4 cycles and lost
``dmrs_loader.v``: a ``dmrs_first``      a merge of word 0 in flight when a link     ``5cba93c``
that cuts a link cancels its point and   was cut just after point 256, 512 or 768
merges in flight                         restored the cut link's point 0 over the
                                         next link's
``tap_tracker.v``, ``dmrs_loader.v``:    a ``dmrs_first`` while a complete           ``5cba93c``
``dmrs_ready`` stays low once an         occasion's start was held replaced that
occasion's links are in while its        start
start is held (``start_held``)
``flow/floorplan.mk``: the floorplan     the requirements' 54% was enforced          ``a0e2168``
check holds the start to 54% and the     nowhere (60% before)
miss is listed
``constraints/muscovite_func.sdc``:      the claim of an at-speed capture was        ``a0e2168``
comment on the scan ports only           false; no constraint changed
=======================================  ==========================================  ===========

Each RTL change has a bench test that fails on the RTL of r20 (``1b01538``)
and passes on ``5cba93c``, run by hand with Verilator on both: part
``handshake_reset`` of run ``registers`` (on ``1b01538``: "access 2 to 06
acknowledged after 4 clk_reg cycles"), part ``abandoned_merge`` of run
``abandoned`` ("SYMBOL 1 coefficient 0 is f0a7000f, expected f0a8000c") and
part ``held_start`` of run ``abandoned`` ("READ of 10 ... returned
0000192c, expected 000018ed", ``SLOT_DELAY0``).

Stage times, from the stamps:

=======================================  ==========  ==========
Stage                                    Ended       Took
=======================================  ==========  ==========
synthesis                                17:25       4 min
floorplan                                17:28       2.5 min
global placement and flow check          17:36       8.5 min
scan stitch                              17:37       0.5 min
placement and checks                     17:43       6 min
clock tree                               17:54       11 min
global route                             18:12       18 min
ECO round, two passes                    18:24       12 min
detailed route                           21:08       2 h 44 min
fill, extraction, swap stage             21:13       5 min
=======================================  ==========  ==========

2. Floorplan and placement
==========================

93,062 standard cells at the floorplan, 11,618.5 um2 of them and 5,617.9
um2 of SRAMs on the fixed core of 221.292 x 138.240 um: 56.34% at the start
(r20 56.26%). The floorplan check, now held to the requirements' 54%,
printed it as a listed miss and passed:

.. code-block:: text

   MISS         utilization                  (11618.5 + 5617.9) / 30591.4 um2 = 56.34%, at most 54%; a listed miss, signoff/pending row start-utilization
   FLOORPLAN CHECK PASSED with 1 listed misses

On this placement the check was also run on two bad inputs by hand
(``de93df3``): without the ``start-utilization`` row it failed on
utilization (exit 2), and with a ceiling of 60% and the row still listed it
failed as a listed item that passes (exit 2).

3. Clock tree
=============

.. code-block:: text

   [INFO FLW-0956] SRAM tap_tracker.history_one.memory clocked by sram_clock10909 beside clkbuf_4_14_0_tap_state.tracker_clock_regs, 87.8 um from its pin
   [INFO FLW-0956] SRAM tap_tracker.history_zero.memory clocked by sram_clock10910 beside clkbuf_4_7_0_tap_state.tracker_clock_regs, 130.8 um from its pin
   [INFO FLW-0957] Tree builder's delay buffers resized: BUFx2_ASAP7_75t_L 101 BUFx4_ASAP7_75t_L 30
   [INFO FLW-0952] Round 0: 297 delay buffers towards 608.6 ps; arrivals were 483.1 to 687.1 ps, 5% and 95% at 528.2 and 628.0 ps
   [INFO FLW-0952] Round 2: 117 delay buffers towards 610.2 ps; arrivals were 493.2 to 687.1 ps, 5% and 95% at 588.2 and 628.0 ps
   [INFO FLW-0953] Register arrivals 493.2 to 687.1 ps, 5% and 95% at 590.6 and 628.0 ps, mean 602.8 ps
   [INFO FLW-0951] Port registers: 0 of 166 moved to earlier leaves, 11 a level up the tree and 16 delayed; 13.5 ps from the mean of 602.8 ps at worst, 11.3 ps before

The tree ended at +0.02 ps of setup and +4.44 ps of hold (placement
parasitics; r20 +0.65 and +1.90), with a mean register arrival 85 ps below
r20's (687.8 ps). The cause of the lower insertion was not looked into.

4. Global route and ECO round
=============================

Global route ended with no overflow (M2 57.2% used, M3 43.5%, 705,010 um).
The ECO round:

.. code-block:: text

   [INFO FLW-0970] global route     setup     20.3 ps   hold      5.0 ps   setup TNS        0.0 ps
   [INFO FLW-0970] slow drivers     26 over 70% of 320 ps at global route
   [INFO FLW-0970] hold             987 endpoints given delay cells (254 on paths through moved clock pins, to 20 ps), 0 left for setup
   [INFO FLW-0970] slew             8 nets split
   [INFO FLW-0970] slew             17 drivers sized up
   ... second pass
   [INFO FLW-0970] slow drivers     3 over 70% of 320 ps at global route
   [INFO FLW-0970]     slew 224.4 ps of 320.0 at _171940_ (OAI21x1_ASAP7_75t_SL): no stronger cell
   [INFO FLW-0970] repaired         setup     20.3 ps   hold     10.0 ps   setup TNS        0.0 ps
   [INFO FLW-0970] port registers   mean 625.3 ps, worst +13.8 ps at power_profile.detector.listed_power[5][6]$_DFFE_PP_, at global route

5. Detailed route and swap stage
================================

The detailed route (14 threads) converged to no violation in eight
passes, in 2 h 44 min (2 h 37 min in the router) with 33.2 GB at the peak.
Wire 542,942 um, 975,126 vias.

=====  ==========  ============
Pass   Violations  r20
=====  ==========  ============
0      22,433      22,876
1      2,378       2,709
2      1,502       1,715
3      36          33
4      6           4
5      5           4
6      5           0
7      0
=====  ==========  ============

The swap stage, on the extraction:

.. code-block:: text

   clock pins 12060, worst slew 57.0 ps at power_profile.profile_address[4]$_SDFF_PP0_/CLK
   drivers of pins over 57.0 ps: 1, pins over the 60.0 ps limit: 0
   [INFO FLW-0980] routed           setup     21.8 ps   hold     -6.9 ps   setup TNS        0.0 ps
   [INFO FLW-0980]     clock  clkbuf_leaf_34_power_profile.detector.clk_regs               BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, slew 75.8 -> 67.7 ps (SS) at power_profile.profile_address
   [INFO FLW-0980] data slew        0 nets over 95% of 320 ps, 0 drivers swapped
   [INFO FLW-0980] setup            0 endpoints under 2 ps, 0 swaps
   [INFO FLW-0980] hold             15 endpoints under 2 ps, 15 swaps
   [INFO FLW-0980] swapped          setup     21.8 ps   hold      2.1 ps   setup TNS        0.0 ps
   clock pins 12060, worst slew 53.2 ps at power_profile.profile_address[4]$_SDFF_PP0_/CLK   (typical-corner check after the swap)

6. Sign-off
===========

``signoff run`` (11 threads, ``--record``) started at 21:24 on the views of
the final stage and ended at 22:20, with the project's checks beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 305 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  clocks       16 of 16 items passed, 862 s
   PASS  power        4 of 4 items passed, 1660 s
   PASS  routing      6 of 6 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 2071 s
   PASS  drc          3 of 3 items passed, 2226 s
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  gatesim      24 of 24 items passed, 2728 s
   PASS  rtl          6 of 6 items passed, 3364 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS muscovite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (lock, placement, size, design, structure, bench, grid,
crossings, coverage, macros, equiv, parasitics, corners, lvs, constrained,
exceptions, sdc) passed as well. Sign-off's figures (``report.json``):

=============================  ==========  ==========  ==========
Figure                         SS          TT          FF
=============================  ==========  ==========  ==========
setup, function mode           +21.8 ps    +187.7 ps   +271.8 ps
setup, shift mode              +443.8 ps   +461.5 ps   +470.3 ps
hold, function mode            +10.3 ps    +8.8 ps     +2.1 ps
hold, shift mode               +10.3 ps    +8.8 ps     +2.1 ps
``clk_core`` mean arrival      529.2 ps    383.4 ps    300.0 ps
``clk_reg`` mean arrival       148.5 ps    106.5 ps    82.8 ps
=============================  ==========  ==========  ==========

The worst setup path at SS runs from ``tap_tracker.slot[0]`` to
``tap_tracker.factor_a[10]``; at TT and FF from ``coef_ready`` to
``coef_output.fifo_count[4]``. The worst hold at FF is
``core_reset_sync.stage2`` to ``core_reset_sync.count[2]`` (+2.1 ps). Port
skew 24.9 ps (limit 50), register skew 165.8 ps, worst clock-pin slew 53.2
ps at TT (limit 60). Synthesis gave 93,062 cells (87,308 logic, 12,060
registers); the layout has 99,655 placed cells (13,302.3 um2, 62.2% of the
core), 542,943 um of wire and 975,126 vias, and the die is 225.612 x
142.560 um (32,163.2 um2, goal 32,164). Power over the workload is 21.555
mW at TT, 13.920 mW of it in the SRAMs; static drop 0.28%. The deck ran on
69 of the die's 345 windows, as sign-off draws them; 30,133 markers in 14
rules that stock blocks break too were not judged. The mutants group lists
survivors 100 and 105, which ``make mutant-proofs`` proves equivalent (row
``mutant-survivors``, ``runs/mutant_proofs.rst``); it sets aside 16, 20
and 26 by rule.

7. Project checks
=================

===============  ======  ===================================================
Check            Result  Figures
===============  ======  ===================================================
xprop            pass    0 of 31,471 samples unknown
check-gating     pass    98.73% of flops behind a clock gate
check-vt         pass    SLVT 14.40%, LVT 21.61%, RVT 63.98%
report-clock     done    SS mean 566.1 ps, latest 633.3, skew 176.8 ps;
                         FF mean 319.7 ps, latest 354.9, skew 91.5 ps
check-power      pass    full load 16.197 mW; idle 9.53% (1.544 mW),
                         partial 43.92% (7.113 mW)
check-ir         pass    VDD 2.75 mV (0.393%), VSS 2.65 mV (0.379%)
check-scan       pass    16 chains of 753 and 754 flops shifted through on
                         the final netlist, none failing
===============  ======  ===================================================

``report-clock`` reports the flops' late arrival; its means lie 37 ps
(SS) and 20 ps (FF) above sign-off's mean arrival, whose own definition
was not read, so the gap is not explained here.

8. Power by group and unit
==========================

``make power-breakdown`` on the final database with its SPEF and the
activity that ``check-power`` left, at TT (run by hand after sign-off, with
``POWER_DB``, ``POWER_SDC`` and ``POWER_SPEF`` of the final stage and
``CHECKS=build/signoff/checks``; a first call with the defaults read the
placement database against the final activity and failed its own check).
Each window's total equals ``report_power`` within 0.0012 mW.

================================  =======  ======  ==========  =========  =======  ======  ============
Group                             idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
================================  =======  ======  ==========  =========  =======  ======  ============
Clock gates (ICG)                   0.010     0.6       0.027        0.4    0.043     0.3         61.4%
Clock tree buffers and inverters    0.463    30.0       1.447       20.3    2.770    17.1         52.2%
Clock balancing and delay cells     0.258    16.7       0.457        6.4    0.665     4.1         68.7%
Register clock pins                 0.188    12.2       1.383       19.4    2.938    18.1         47.1%
Registers, data and output          0.109     7.0       0.821       11.5    1.895    11.7         43.3%
Hold and delay cells                0.183    11.9       0.262        3.7    0.315     1.9         83.3%
Repair buffers                      0.017     1.1       0.398        5.6    1.122     6.9         35.5%
Port and scan buffers               0.054     3.5       0.065        0.9    0.073     0.4         89.8%
Logic                               0.263    17.0       2.255       31.7    6.377    39.4         35.4%
Standard cells                      1.544   100.0       7.114      100.0   16.198   100.0         43.9%
================================  =======  ======  ==========  =========  =======  ======  ============

The SRAM macros drew 0.644, 3.801 and 6.694 mW apart from these totals.
Standard-cell leakage is 0.273, 0.242 and 0.218 mW of the three totals
(summed from the cell tables). By unit, the free-running ``dmrs_loader``
(0.556 mW idle), ``symbol_sequencer`` (0.212) and ``reg_bank`` (0.138) draw
about the same in every load, 59% of the idle load; the two lanes that the
partial load disables draw 0.043 and 0.046 mW there. The whole unit table
is in the build folder (``build/signoff/checks/power_breakdown/tables.rst``).

9. Views read back
==================

``make check-views`` on the views of ``make views`` passed every item (size,
pin names, edges, layers and order, OBS on M1 to M7, nothing on M8 or M9,
21 VSS and 21 VDD straps on M7, both Liberty views read by the timer, an
arc for every timed port). The LEF's pins lie where the integration notes'
table puts them (checked on eight pins: the first and last of the DMRS,
coefficient, register-port and scan rows). The
Liberty views' clock insertion equals the STA of the final database without
derates (``clk_core`` 412.0 to 593.5 ps at SS, 240.2 to 361.3 ps at FF;
``clk_reg`` 108.6 to 133.6 and 63.5 to 77.9 ps). Against the STA with the
constraints' derates, at SS:

- Every input setup and hold arc equals the STA without derates, and
  differs from it with them by 7 to 42 ps (flag ``D``).
- The one clock-to-output table per output serves setup and hold; made
  from the latest arrival, it is 42 to 76 ps late for hold (the coefficient
  outputs 70 to 76 ps, ``dmrs_ready`` 62 ps, the register port 42 to 44 ps).
- The clock-to-output values of the coefficient outputs, ``dmrs_ready``,
  ``reg_ack`` and ``reg_rdata`` lie 6 to 26 ps above the STA without
  derates (flag ``?``); the cause was not found.

These stay in ``signoff/pending`` (row ``views-liberty``).

10. Checks on bad inputs
========================

``make check-failures`` ran on this build's placement after sign-off (4
threads), beside ``make check-views`` and ``make power-breakdown``. It ended at 22:39 with exit 0: every
check failed on its bad input as required (11 cases): xprop, gating, vt,
clock, the five floorplan cases (long chain, wider die, open items without
the ``start-utilization`` row, a 60% ceiling with the row still listed,
long chain plan), power and IR.

11. Release run
===============

``signoff run signoff/muscovite.toml --release`` ran once on this build at
commit ``5b406bc``, from 23:35 to 00:29 UTC on 11 threads (``--out
build/signoff_release/muscovite``), its last 43 minutes beside the flow of
the next run on 8 threads. It gave the same figures as the sign-off above,
with the record group compared against ``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3238 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS muscovite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

12. Not run
===========

CI (``.ci/run``) was run once on a clean checkout of ``a6b52f5`` at
lowered thread counts beside this run's flow (7 of 7 passing, 1,614 s;
``runs/ci_timings.rst``, section 5), not on the final commit; the landing
run of ``ca41bd7`` passed in 1,135 s. ``make -n views`` at the commit that
adds this record finds every stage current.


13. Views written again
=======================

The Liberty views of section 9 were written from a model SDC that kept the
function SDC's ``set_load 10 [all_outputs]``, and write_timing_model folds
that load into every clock-to-output table: read at an external load C, a
table gave the block's delay at C + 10 fF (``dmrs_ready`` 35 ps late with
no load at SS). This was the cause of the ``?`` flag of section 9. At
commit ``4eea91a`` the views stage writes the model SDC without output
loads, and this build's views stage was run again (``make views``, 10:00
UTC on 25 December, 8 threads, 5 minutes); no other stage ran. The
netlist, LEF and both SPEF files came out the same as before, apart from
the SPEF date line, so the project checks of section 7 read the same
inputs.

``make check-views`` then passed every item. It now reads each output's
table at the 10 fF load plus the pin's own capacitance, as the timer at the
level above does, and judges each bit against its own arrivals. At SS:

- Every input arc equals the STA without derates and differs from it with
  them by 6.5 to 42.4 ps (flag ``D``).
- Every clock-to-output table is within 5 ps of the STA without derates
  for setup, but ``dmrs_ready``, and 13.6 to 44.4 ps early against the
  STA with derates (``D``). ``dmrs_ready`` reads 9.9 ps early without
  derates at SS and 14.5 ps at FF: its port net carries 7.5 fF, which the
  model lumps at the driver while the STA puts the load behind the net's
  resistance (flag ``W``).
- For hold, the one table per edge, made from the latest arrival, lies
  19.4 to 64.2 ps above the derated minimum at SS and 9.6 to 31.1 ps at FF
  (flags ``M`` and ``D``).

No ``?`` flag is left. These figures replace those of section 9 in
``signoff/pending`` (row ``views-liberty``).

The same look found the port nets long in places. A probe of the final
database (the farthest cell pin on each port net, Manhattan distance from
the port's pin) gave 41 of 198 signal ports with a pin over 20 um away:
``dmrs_first`` 93.3 um, ``dmrs_ready`` 92.7 um and ``dmrs_valid`` 91.4 um
to their port buffers, some coefficient outputs and ``reg_wdata`` bits 31
to 42 um. The port buffers sit by the port registers rather than by the
pins, so the level above sees up to 9.1 fF on an input pin (``dmrs_valid``)
and 7.9 fF on an output pin. Port timing closes with these nets, and the
flow was not changed for it.
