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
R2     ``coef_ready`` registered: ready high to edge   high      ``coef_ready``, the one unregistered port,      ``backpressure``; port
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

3. Review of the revised plan
=============================

The revised specification and interface were reviewed again by a reviewer
who had no part in them and read only the requirements and the two documents.
The failing cases below were worked out in numbers. Rows marked open are
listed as weaknesses in the README. T2 to T4 were fixed by the architecture
change of section 4.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Fix or reason for none                          Cover
=====  ==============================================  ========  ==============================================  ==========================
T1     With DOPPLER0 = DOPPLER1 = 0 after reset,       high      partly: the host must seed the two clusters     every bench run seeds
       both clusters score alike, every tap goes to              with the residual Dopplers that the TRP         them; open for a
       cluster 0 and stays there                                 pre-compensation leaves (section 6.5); seeding  self-seeding block
                                                                 from the measured phase step is not built
T2     A tap half a bin off has window sidelobes at    high      fixed: a listed peak rejects a weaker           model test; ``slots``
       -4 and +5 bins only 19.1 dB down, which pass              candidate below its sidelobe bound at that
       the threshold and fill all eight slots                    distance, found in passes (section 5.2)
T3     With LANES below 8 the lanes follow slot        high      fixed: the lanes take the ``LANES`` strongest   model test; ``slots``
       numbers, so a strong tap admitted to slot 4               ``TRACK`` slots at each occasion end, with
       is tracked but never rebuilt                              gains copied from the history (section 6.5)
T4     Two slots converge on one tap when two TRPs'    high      fixed: slots within one bin merge into the      model test; ``slots``
       delays cross, and their lanes add it twice                stronger at the occasion end (section 6.5)
T5     The next occasion's ``dmrs_first`` arrives      high      fixed: the tracker holds the new start until    ``workload``,
       while the previous occasion's links are in                the previous occasion has ended, and            ``abandoned_pending``,
       flight, so they are added into the new one,               ``dmrs_ready`` keeps the next ``dmrs_first``    ``held_start``
       and a third ``dmrs_first`` replaced a held                out while a complete occasion's start is held
       start of a complete occasion                              (section 6.5.1)
T6     "Lane n >> 8" contradicts x[bitrev10(n)]        high      fixed: lane ``2 n[8] + n[9]``                   ``workload`` (bit-exact)
T7     The 8-bit symbol count aliases gaps longer      medium    open: a gap of 256 symbols or more must be      none
       than 255 symbols, about 11% of long gaps                  announced by the host, which rewrites
                                                                 ``GAP_LIMIT`` or resets the core
T8     A start taken in the cycle of the tracker's     medium    fixed: the tracker claims the bank a cycle      not forced by any run
       first bank write swaps in one new gain                    before its first write (section 6.5.1)
T9     One-cycle events into a unit whose clock is     medium    fixed: the bank select and ``bank_ready`` are   ``idle``, ``core_reset``
       stopped are lost, such as ``bank_swap``                   on the free-running clock, and every receiver
                                                                 wakes its gate from the event
T10    A core reset can clear the acknowledge and      medium    fixed: the core side's synchronizer,            ``registers`` (part
       read data while the register domain samples               acknowledge and read data take no core reset;   ``handshake_reset``,
       them, and the register port then takes the                an access taken by the core side's              72 accesses across a
       host's held request again                                 synchronizer at ``clk_core`` edge 1 after       core reset)
                                                                 ``rst_core_n`` falls or earlier is performed
                                                                 before the reset, one taken at edge 2 or later
                                                                 once after it (interface section 3.1)
T11    A register reset can clear the held address     medium    open: the holding registers are reset; the      ``reg_reset``
       and data while the core captures them, and the            host must repeat an access that a register
       host repeats the write                                    reset interrupted
T12    A link enabled again restarts from a zero       medium    open: the zero gain is written as section 6.5   none
       prediction, 25% of the gain at KG = 2                     states
T13    A DMRS pattern whose every gap exceeds          medium    open: the supported patterns have gaps up to    ``restart``
       ``GAP_LIMIT`` never leaves ``ACQUIRE``                    ``GAP_LIMIT``
T14    A rank-2 layer on the odd comb is referred to   medium    fixed: every link is given on the even comb     interface requirement
       subcarrier 3, 50 degrees wrong at 288 bins                (section 4.1)
T15    FIFO depth not derived, and "without            low       fixed: 10 credits (8-entry FIFO, skid, output)  ``workload`` throughput
       contention" undefined                                     cover the 10-cycle credit loop; the latency
                                                                 counts from the ``coef_start`` cycle with no
                                                                 start pending and the FIFO empty
T16    ``LANE_GAIN`` of a lane that is not ``TRACK``   low       stated: the readback shows what the active      ``registers``
       depends on which bank is active                           bank holds
T17    The link mask comes from a register, not the    low       stated: the host changes ``LINK_EN`` only       ``registers``
       stream, and a zero mask is undefined                      between occasions; a zero mask is not allowed
T18    Wrong figures (0.95 dB, twiddle example,        low       fixed in sections 4.3, 5.1 and 6.6              none
       "below 2^31")
T19    A link cut just after point 256, 512 or 768     high      fixed: the cut cancels the cut link's point     ``abandoned_merge``
       leaves a merge of word 0 in flight, whose                 and merges in flight (section 4.2)
       write-back restores the cut link's point 0
       over the next link's
=====  ==============================================  ========  ==============================================  ==========================

4. Review of the tap selection change
=====================================

The fix of T2 to T4 changed sections 2, 4.4, 5.2, 6.4, 6.5, 7.1 and 8 of the
specification and section 4 of the interface. Before its RTL was written,
these sections were read against the requirements by a reviewer who had no
part in the change. The findings and their fixes are listed below.

=====  ==============================================  ========  ==============================================  ==========================
ID     Failing case                                    Severity  Fix or reason for none                          Cover
=====  ==============================================  ========  ==============================================  ==========================
U1     The candidate test did not wrap: a tap at bin   high      fixed: the test wraps (``R[-1] = R[1023]``,     model test
       0.6875 gives a candidate at bin 1023, 1.69                ``R[1024] = R[0]``), which restores every
       bins off, only 0.6 dB inside the bound at                 margin of the table (3.2 dB at least)
       D = 2, and a tap at 1023.5 gives two
U2     Lanes ranked by the level ``A``, which reads a  medium    fixed: slots are ranked by the level ``W`` of   model test
       tap half a bin off up to 2.4 dB low, so the               their written gains, after the window
       strongest of five taps can lose its lane                  correction; while the delay loop has not
                                                                 settled, a filtered gain can still read
                                                                 about 2.5 dB low (KD = 8)
U3     A start taken in the claiming cycle: whether    medium    stated: the swap takes effect, the claim        not forced by any run
       the swap or the first write lands first                   applies to the new inactive bank, and the
       depended on an unstated register stage                    first write comes at least a cycle later
U4     A swap into a stopped tracker clock is lost     medium    rejected: the bank select and ``bank_ready``    ``idle``
                                                                 are on the free-running clock (T9)
U5     Lanes filled in slot order, so ``LANE_EN``      low       fixed: lanes in order of falling ``W``, lane    ``partial``
       drops an arbitrary tap                                    0 the strongest
U6     A ``DOPPLER`` write during the occasion end     low       fixed: the window is bounded by the last        not forced by any run
       had no bounded window                                     link's update and the bank becoming ready,
                                                                 with the outcome, in section 6.5.1 and the
                                                                 interface
U7     A slot made ``IDLE`` by the merge still         low       fixed: slots are judged in order of falling     model test
       removes its weaker neighbour, so bins 100,                ``W``, and only a surviving slot removes
       101 and 102 lose two taps                                 others
U8     The cell counts of section 2 contradict         low       fixed: the planned size and a table of cells    ``synth-units``
       section 1 and do not fit the area                         by unit at synthesis (sections 1 and 2)
=====  ==============================================  ========  ==============================================  ==========================

