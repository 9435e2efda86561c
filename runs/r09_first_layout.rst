..
   ----------------------------------------------------------------------
   r09_first_layout.rst    First whole layout and sign-off run
   ----------------------------------------------------------------------

##########################################
r09: first whole layout and sign-off run
##########################################

1. What was run
===============

The four-lane RTL of record (``e3cba92``) in the build folder ``lanes4``,
from the tree of r08, with the stock timing repair at global route. The
stamped detailed route (30 passes at most, 8 threads) was stopped in its
second pass: the first had taken 73 minutes and left 27,950 violations, and
the second was on course for as long, which would not have finished in the
session. The layout was then made by ``make trial-signoff VARIANT=lanes4``:
detailed routing on 14 threads, fill, the final report and GDS in the
folder ``lanes4_routed``, the hand-off views, the whole sign-off run and the
project's own checks on that layout. ``DETAILED_ROUTE_END_ITERATION = 1``
gave two passes, not one. The route ran from a script of the same commands
as ``make trial-final`` while that target was written; the views, the
sign-off run (``signoff run -j 8 ... -D variant=lanes4_routed --record``)
and the project's checks were started by hand with the arguments of ``make
trial-signoff``, side by side to save time. The ECO round did not run on
this layout.

2. Result
=========

=============================  ==================================================
Step                           Result
=============================  ==================================================
repair at global route         120 buffers for 68 slew misses; setup repair of
                               603 endpoints (191 resized, 35 buffers) ended at
                               -29.4 ps in its own session; 158 hold buffers
global route after repair      no overflow; 93,553 cells, 59.22% utilization
                               with the SRAMs
timing at global route         slow setup WNS -41.6 ps, TNS -95.9 ps on 5
                               endpoints; hold WNS -1.7 ps (slow) and -49.9 ps
                               on 18 endpoints (fast); ``make stage-report``
stamped detailed route         first pass 73 min on 8 threads, 27,950
                               violations (9,862 end-of-line keep-out, 8,432
                               recheck, 4,155 short, mostly on M2 and M3);
                               stopped in the second pass
trial detailed route           two passes, 108 min on 14 threads; 3,687
                               violations left (1,454 end-of-line keep-out,
                               829 metal spacing, 675 recheck, 313 end-of-line
                               spacing, 297 short, 119 cut spacing or short)
=============================  ==================================================

Worst setup endpoints at global route after repair (slow corner)::

   reg_bank.acknowledge_data[6]$_SDFFE_PP0P_/D          -41.58
   _161959_/ENA (ICGx1_ASAP7_75t_R)                     -18.55
   dmrs_loader.input_take$_SDFF_PP0_/D                  -17.34
   _161958_/ENA (ICGx1_ASAP7_75t_R)                     -17.12
   lane[1].tap_lane.twiddle.direct_value[9]$_DFF_P_/D    -1.30

3. Sign-off run
===============

``signoff run`` (version 1.6d) on the trial layout, both modes (``func`` and
``shift``) at the slow, typical and fast corners. Verdict: SIGNOFF FAIL, 21 checks passed, 7 failed (crossings, routing,
drc, lvs, slack, clocks, electrical), 6 not applicable. The run took 70
minutes on 8 threads; its pending list then held only the project rows, so
the failing items were not yet listed. The crossing failures were
configuration and are mended (``--only crossings`` passes); the others
stand in ``signoff/pending``. The run's figures are in ``runs/signoff.csv``
(``--record``): power 22.279 mW, wire length 566,920 um, cell area 12,500
um2, setup slack -0.774 ns and hold slack -0.456 ns.
The full report is ``build/signoff_routed/muscovite/report.json`` of that
run; the lines below are copied from its summary.

==============  ======  ==========================================================
Check           Result  Figure or first miss
==============  ======  ==========================================================
lock            pass    2 of 2
design          pass    14 of 14
bench           pass    15 of 15
coverage        pass    6 of 6, generated table entries left out
size            pass    2 of 2
structure       pass    7 of 7, the listed lockup latch
placement       pass    4 of 4
macros          pass    11 of 11
grid            pass    7 of 7
parasitics      pass    3 of 3
corners         pass    11 of 11
sdc             pass    21 of 21
constrained     pass    19 of 19
exceptions      pass    3 of 3
power           pass    4 of 4
antenna         n/a     the kit has no antenna rules
slack           fail    setup func SS -773.8 ps from ``scan_en`` to the clock
                        gates' SE pins (10,860 endpoints); hold func FF -37.1 ps
                        on 24 endpoints (scan hop ``lane[3]`` to
                        ``tap_tracker.previous_symbol[0]/SI``); hold shift SS
                        -456.3 ps on 42 endpoints, ``clk_reg`` data into
                        ``clk_core`` D pins (``reg_port.request_data[7]`` to
                        ``reg_bank.access_data[7]``)
electrical      fail    slew over 320 ps on 101 pins at SS, the worst 401.8 ps;
                        ``scan_en``'s SE pins at 353 ps (FF)
clocks          fail    every flop counts as a port register through
                        ``scan_en``: 117 of 11,285 more than 50 ps from the mean
                        (84.5 ps at SS); clock slew at TT up to 257.5 ps on 176
                        pins, limit 60 ps
crossings       fail    the synchronizers' own synchronous resets between their
                        stages, and a shift-mode entry that matched nothing;
                        both were configuration, and with ``gated_by`` set and
                        the entry removed ``--only crossings`` passes
lvs             fail    154 shorts, from the route's remaining violations
equiv           pass    6 of 6
ir              pass    2 of 2
routing         fail    22 of 26 rule items: 1,176 end-of-line keep-out on M2,
                        245 end-of-line spacing on M2, cut spacing on V2 to V5
drc             fail    M4 and V4 spacing and a bent M4 wire in 69 of the die's
                        345 windows, which the deck sampled
mutants         pass    2 of 2; survivors 26 (``tap_tracker.v`` line 510, a
                        reset constant of ``measured_i``) and 32 (line 927,
                        ``readout_accepted`` in ``centre_hit``) need better
                        tests
gatesim         pass    22 of 22, synthesized and final netlists
rtl             pass    6 of 6, compared with ``scan_en`` = 0
goals           pass    2 of 2 (26,208 symbol cycles, start latency 13)
record          n/a     18 figures written to ``runs/signoff.csv``
==============  ======  ==========================================================

4. Project checks on the final netlist
======================================

The project's own checks on ``6_final.odb``, its netlist and the slow
corner's SPEF from the views, all passing:

==========================  ====================================================
Check                       Figure
==========================  ====================================================
four-state reset (netlist)  31,476 samples, none unknown
clock gating                98.79% of flops behind a gate
thresholds                  SLVT 16.42%, LVT 20.75%, RVT 62.83% of cells
clock tree, slow            latency mean 664.1 ps (609.7 to 755.5), register
                            skew 145.7 ps, port registers within 24.8 ps of the
                            mean
clock tree, fast            latency mean 373.9 ps (343.3 to 464.5), skew
                            121.3 ps, port registers within 18.1 ps
power                       full load 17.829 mW, idle 9.33%, partial 44.34%
IR drop                     VDD 0.382% (2.68 mV), VSS 0.449% (3.14 mV), fed at
                            M8 crossings on a 20 um pitch
scan shift                  16 chains of 710 and 711 flops, none failing
==========================  ====================================================

The project's clock check counts as port registers only those within two
cells of a stream port, which is why it passes where the sign-off check,
which also follows ``scan_en``, does not.

5. Cause and next steps
=======================

- ``scan_en`` is free in the function constraints, so that the flow repairs
  hold on the scan hops. Sign-off times it there at its 400 ps budget into
  every SE pin and every clock gate, and counts every flop as a port
  register. The function constraints should hold it low by case analysis,
  with the shift constraints carrying the scan hops' hold repair in the
  flow.
- Shift mode times the ``clk_reg`` to ``clk_core`` data paths as
  synchronous, since both clocks come from the tester clock, and these miss
  hold by up to 456 ps. In shift the D pins are not selected, so the shift
  constraints need an exception for them, with its proof.
- The route needs more passes than the session allowed; at 59% utilization
  and 93,553 cells the first pass alone took 73 minutes on 8 threads. The
  ECO round and its hold repair have not run on a routed database.
- Clock slew over 60 ps at the typical corner on 176 clock pins: leaf nets
  of the delay chains and of the gate-enable registers need stronger drivers.

6. Not checked
==============

The ECO stage, a clean route, and the stamped ``make signoff`` from a clean
checkout did not run in this session.

