..
   ----------------------------------------------------------------------
   README.rst    Table of implementation runs
   ----------------------------------------------------------------------

####################
Implementation runs
####################

Every run that decided something is listed below, failed ones too, with a
record of its own. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 30 ps of setup uncertainty. Before the clock tree the clocks are
ideal and the parasitics are placement estimates. Runs use 8 threads.

=====  =====================  ==========  ============  ========  ========  ========  ========  =====  ===========  ===========================
Run    RTL                    LANES       Stage         WNS ps    TNS ps    Hold ps   Overflow  DRC    Cells        Decision
=====  =====================  ==========  ============  ========  ========  ========  ========  =====  ===========  ===========================
r01    ``64adb92``            4           synthesis     n/a       n/a       n/a       n/a       n/a    133,886      no fine gate was inserted
r02    ``a52c8ad``            4           synthesis     n/a       n/a       n/a       n/a       n/a    104,479      fine gates inserted; LANES
                                                                                                                    set to 3
r03    ``a52c8ad``            4           placement     -43.9     n/a       n/a       n/a       n/a    102,351      setup repair before
                                                                                                                    legalization
r04    ``a52c8ad``            4           placement     +12.1     0         n/a       n/a       n/a    102,351      placement meets the target
r05    ``8e2509f``            3           placement     n/a       n/a       n/a       n/a       n/a    74,002       partial power 47.09%, so
                                                                                                                    LANES back to 4
r06    ``e3cba92``            4           placement     -1.8      -16.3     n/a       n/a       n/a    84,639       the design of record
r07    ``8e2509f``            3           global route  -228.6    -17,864   -64.9     0         n/a    83,186       chains by clock branch,
                                                                                                                    tree balanced at both corners
=====  =====================  ==========  ============  ========  ========  ========  ========  =====  ===========  ===========================

The records are ``r01_first_synthesis.rst`` (r01, r02),
``r03_placement.rst`` (r03, r04), ``r05_three_lanes.rst`` and
``r06_four_lane_placement.rst`` and ``r07_backend_trial.rst``. Cells after
placement leave out taps.
