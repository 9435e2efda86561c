..
   ----------------------------------------------------------------------
   r14_eco_signoff.rst    Sign-off run after the ECO round and reroute
   ----------------------------------------------------------------------

##################################################
r14: sign-off run after the ECO round and reroute
##################################################

1. What was run
===============

``make signoff SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record`` at commit
``e35e053`` (RTL ``e3cba92``), on the stamped route of r11 (flow commit
``eb6e72f``), which was still in the build folder. The stamps voided the
ECO stage, so the run made the ECO round's extraction in its own session,
the round itself with a full reroute (14 threads), the final stage, the
views, the sign-off run (15 jobs) and the project's checks. It started at
09:35 and ended at 15:20 UTC, of which the round took 3 h 3 min (its
detailed route 2 h 50 min) and the sign-off run 49 min. The round's plan was
the same as the last dry run of r13.

2. Results
==========

The router converged in seven passes, as in r12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21734.
   [INFO DRT-0199]   Number of violations = 2384.
   [INFO DRT-0199]   Number of violations = 1475.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The round's report, on its own extraction of the rerouted layout:

.. code-block:: text

   setup repaired   setup     15.4 ps   hold    -16.4 ps   setup TNS        0.0 ps
   rerouted         92947 nets' wires destroyed (every net); each keeps its global route
   repaired         setup     -0.5 ps   hold     -6.3 ps   setup TNS       -0.5 ps
   port registers   mean 670.5 ps, worst -44.7 ps at dmrs_loader.input_link_last$_SDFF_PP0_, as extracted

Sign-off read the same worst setup and hold slack as the round's
extraction, to 0.1 ps:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 392 s
           fail setup/func/SS: -0.000467 ns (at least 0), tap_state.bank_select$_SDFFE_PP0P_/QN to lane[3].tap_lane.gain_q[4]$_SDFF_PP0_/D; 1 of 23527 endpoints miss
           fail hold/func/SS: -0.006318 ns (at least 0), dmrs_loader.input_link_last$_SDFF_PP0_/QN to dmrs_loader.point_link_last$_SDFFE_PP0P_/D; 2 of 23524 endpoints miss
           fail hold/func/FF: -0.004964 ns (at least 0), ... 4 of 23524 endpoints miss
   OPEN  clocks       14 of 16 items passed, 860 s
           fail slew/func/TT: 61.573 ps (at most 60), power_profile.profile_address[7]$_SDFF_PP0_/CLK; 1 of 11370 pins over
   SIGNOFF FAIL muscovite (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack, clocks

The four failed groups fail only on their pending rows, which described
r12's misses (patches lost before the write, three delay cells over the
slew limit): nothing fails under them now, so the rows were removed. The
table compares the sign-off runs of r12 and r14.

=================================  ======================  ======================
Item                               r12                     r14
=================================  ======================  ======================
routing, drc, lvs                  fail (no patches)       pass
setup at SS                        -14.1 ps, 11 endpoints  -0.5 ps, 1 endpoint
hold at SS / TT / FF               -7.4 / -8.4 / -14.7 ps  -6.3 / -1.4 / -5.0 ps
data slew at SS                    349.7 ps (limit 320)    pass
clock-pin slew at TT               69.8 ps, 5 pins         61.6 ps, 1 pin
port registers from the mean (SS)  50.1 ps                 43.3 ps
partial power                      45.03%                  45.12%
wire length                        554,704 um              554,836 um
=================================  ======================  ======================

The project's checks on the final netlist and database: the shift
simulation passes on all 16 chains (710 and 711 flops), the four-state
simulation finds no unknown control output in 31,476 samples, 98.79% of
flops are gated, SLVT is 16.12% of cells, IR drop is 0.382% (VDD) and
0.388% (VSS). The clock check fails (port registers 43.3 ps at SS from the
flops' mean against its 30 ps; 23.3 ps at FF), as does the power check
(partial load 45.12% of 16.905 mW against 45%; idle 10.49%). Clock latency
at SS has a mean of 669.1 ps and a maximum of 769.2 ps, with 153.0 ps of
register skew.

3. Remaining misses
===================

Routing the whole layout again moved slack by up to 16 ps, more than the
round's margins allowed for at the two worst places: setup lost 15.9 of its
15.4 ps at one endpoint, and hold at the port register
``dmrs_loader.point_link_last`` was given no delay cell, since its path
read above the 10 ps margin on the old routes. The clock-pin slew miss is
on a register that is not on a port path, and the round judges clock-pin
slew on port registers only.

A second round on r14's layout, routing only its changed nets, was tried
by hand (not in the flow). It planned 12 hold delay cells (every endpoint
under 5 ps) and sized 13 cells for setup, 25 changed cells and 196 nets,
and read setup +6.3 ps and hold +6.1 ps on estimates. Its route beside the
kept wires took 37 and 35 minutes a pass (2,793 and 2,536 violations) and
then stopped with DRT-1231 at
``power_profile.detector.list_bin[0][6]$_SDFFE_PP0P_/SI``, the same pin
as in r13, so it was stopped. A fix that needs no routing, a swap of the
few cells on these paths to another threshold voltage of the same
footprint, is the next step; it was not tried.

4. Not checked
==============

The rebuild from a clean checkout was not repeated; the ECO stage and what
follows ran on r11's stamped route. Hold at TT was not judged by the ECO
round, which loads only the slow and fast corners.
