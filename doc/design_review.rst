..
   ----------------------------------------------------------------------
   design_review.rst    Findings against the plan and their cover
   ----------------------------------------------------------------------

############################
Muscovite-CE design review
############################

1. Findings
===========

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown with a failing case, and each has a fix in
the specification and a test or run that covers it. Bench runs are named by
their ``+test`` argument. No requirement was eased.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Fix or reason for none                          Cover
=====  ==============================================  ========  ==============================================  ==========================
R1     Core reset while the tracker, lane and output   high      every clock-gate enable is forced on by the     ``core_reset``
       gates are closed: gate-enable registers clear             synchronized reset, and the internal reset
       to 0 and the gated registers never see the                lasts 4 cycles past the synchronizer
       reset, so the next symbol uses old taps
R2     ``coef_ready`` registered: ready high to edge   high      ``coef_ready`` is the one unregistered port and ``backpressure``; port
       10, low 11 to 20, high from 21 loses C10 and              drives the output register, the skid register   budget in sign-off timing
       repeats C11                                               and the FIFO pop
R3     Register reset during a core-side read: the     medium    acknowledge synchronizer resets to busy, and    ``reg_reset``
       acknowledge synchronizer resets to 0 and later            the port accepts only after it has seen the
       passes the stale acknowledge, so the next                 acknowledge low
       access completes early with torn data
R4     Start of symbol n+1 during a backpressured      medium    one pending start, taken after the last         ``backpressure``
       symbol n swapped the bank mid-symbol                      coefficient of symbol n; a second start is
                                                                 dropped and flagged
R5     Flat channel at -4 dBFS: eight links sum to     medium    each link's bin power is shifted right by 3     ``saturation``
       4.3e9 and wrap the 32-bit profile                         before accumulation
R6     Complex bin values gone when the profile is     high      the tracker captures each link's values at its  ``workload``, model test
       complete, so no unit can measure gains                    slots' bins during readout; a new peak enters
                                                                 tracking one occasion after detection
R7     a = 32,767 + j32,767, b = 32,767 - j32,767,     low       16-bit saturating stage stated as a departure,  ``saturation``
       W[128] gives 39,550, beyond the 16-bit state              with a sticky flag read back
R8     Stage budget of 850 ps: scan flop, setup,       high      750 ps of logic a stage                         placed timing, runs/
       uncertainty and clock derate leave 763 ps
R9     DMRS input registers behind the closed loader   medium-   input registers free-running; fine-gate         ``idle``; placed timing
       gate miss the first estimate at idle            high      enables held to about 680 ps
R10    Output budget against insertion delay           medium    rejected as stated: budgets count from the      sign-off clocks check
                                                                 mean arrival; port registers are kept on one
                                                                 balanced branch
R11    The block took the whole 3% IR drop             medium-   partly rejected: one level, so 3% is the        sign-off ir with sources
                                                       high      block's own limit; the grid is fed only at      at the assumed crossings
                                                                 the assumed M8 crossings
R12    180 x 113 um gives 57%, not 54%                 medium    outline computed from the first synthesis by    floorplan check script
                                                                 the same formula
R13    A link enabled after its readout is output      low       transform-side link enables taken at            ``registers``
       with gains that were never measured                       ``dmrs_first``
=====  ==============================================  ========  ==============================================  ==========================

2. Second review
================

A second reading of the plan raised the cases below. Each was worked into
the specification or the design as shown.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Fix or reason for none                          Cover
=====  ==============================================  ========  ==============================================  ==========================
S1     The captured bin value is the gain scaled by    high      window correction ``Cw`` over the fractional    model test against the
       the 819-point window: 0.80 on a bin, 0.605 and            delay in the tracker, and the lanes refer the   analytic channel
       72 degrees half a bin off, and referred to                delay phase to subcarrier 1, the centre of the
       subcarrier 1                                              first point; the pair average's
                                                                 ``cos(2 pi d/4096)`` (0.88 dB at 288 bins) is
                                                                 left uncorrected and stated; the delay
                                                                 discriminator is referred to the slot's own
                                                                 fraction (``Rd``), without which the loop
                                                                 drove each delay to a bin edge
S2     Symbol numbers within a slot cannot tell a      high      ``dmrs_symbol`` and ``coef_symbol`` are an      ``restart``
       gap of one slot from five, so Doppler and tap             8-bit running symbol count; a gap beyond
       age are wrong after unscheduled slots                     ``GAP_LIMIT`` restarts the Doppler estimate
S3     A pending start taken while the previous        high      a pending start is taken only after the last    ``backpressure``
       symbol's coefficients are still in the lane               coefficient has left the lane pipeline
       pipeline swaps the bank and closes a lane gate
       under them
S4     "Subcarrier first, then links" has two          medium    order stated as nested loops with the first     ``workload``, model test
       readings                                                  ten coefficients listed
S5     The plan does not say whether disabled links    medium    only enabled links are sent, in ascending       ``registers``, ``partial``
       are sent, so the loader can wait for a link               order; ``dmrs_first`` restarts the counts; a
       that never comes                                          cut-short occasion is abandoned and flagged
=====  ==============================================  ========  ==============================================  ==========================
