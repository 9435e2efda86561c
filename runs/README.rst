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

=====  =====================  ==========  ============  ========  ========  ========  ========  ======  ===========  ===========================
Run    RTL                    LANES       Stage         WNS ps    TNS ps    Hold ps   Overflow  DRC     Cells        Decision
=====  =====================  ==========  ============  ========  ========  ========  ========  ======  ===========  ===========================
r01    ``64adb92``            4           synthesis     n/a       n/a       n/a       n/a       n/a     133,886      no fine gate was inserted
r02    ``a52c8ad``            4           synthesis     n/a       n/a       n/a       n/a       n/a     104,479      fine gates inserted; LANES
                                                                                                                     set to 3
r03    ``a52c8ad``            4           placement     -43.9     n/a       n/a       n/a       n/a     102,351      setup repair before
                                                                                                                     legalization
r04    ``a52c8ad``            4           placement     +12.1     0         n/a       n/a       n/a     102,351      placement meets the target
r05    ``8e2509f``            3           placement     n/a       n/a       n/a       n/a       n/a     74,002       partial power 47.09%, so
                                                                                                                     LANES back to 4
r06    ``e3cba92``            4           placement     -1.8      -16.3     n/a       n/a       n/a     84,639       the design of record
r07    ``8e2509f``            3           global route  -228.6    -17,864   -64.9     0         n/a     83,186       chains by clock branch,
                                                                                                                     tree balanced at both corners
r08    ``e3cba92``            4           tree          +0.3      0         +3.9      n/a       n/a     92,214       delay pushed up the tree
r08    ``e3cba92``            4           global route  -231.9    -53,112   -84.9     0         n/a     92,214       keep the repair at global
                                                                                                                     route
r09    ``e3cba92``            4           global route  -41.6     -95.9     -49.9     0         n/a     93,553       route; first pass 73 min,
                                                                                                                     trial of two passes
r09    ``e3cba92``            4           trial route   -773.8    n/a       -456.3    n/a       3,687   93,553       sign-off FAIL; scan_en
                                                                                                                     to hold low in function mode
r10    ``e3cba92``            4           global route  +0.5      n/a       +5.0      0         n/a     n/a          route with the new layer
                                                                                                                     capacities
r10    ``e3cba92``            4           route         -31.0     n/a       -17.5     n/a       0       n/a          leaf buffers and margins
                                                                                                                     ahead of routing; ECO
                                                                                                                     round not seen to end
r11    ``e3cba92``            4           global route  -6.9      -8.4      -23.2     0         n/a     93,950       rebuild from a clean
                                                                                                                     checkout; route
r11    ``e3cba92``            4           route         -2.8      n/a       -20.2     n/a       0       93,950       sign-off FAIL without the
                                                                                                                     ECO round; its route to be
                                                                                                                     seen to end
r12    ``e3cba92``            4           ECO plan      +0.7      0         n/a       n/a       n/a     n/a          reroute the whole layout
                                                                                                                     after the ECO; port
                                                                                                                     registers planned to +43.0
r12    ``e3cba92``            4           ECO reroute   -14.1     -92.4     -14.7     n/a       25,505  n/a          sign-off FAIL: patches
                                                                                                                     dropped before the write;
                                                                                                                     margins in the ECO round
r13    ``e3cba92``            4           ECO plan      +11.7     0         n/a       n/a       n/a     n/a          extraction in its own
                                                                                                                     session; port registers
                                                                                                                     planned to +41.3
r13    ``e3cba92``            4           ECO route     n/a       n/a       n/a       n/a       5,711   n/a          changed nets only: two
                                                                                                                     DRT-1231 stops; not ended
                                                                                                                     in the session
r13    ``e3cba92``            4           ECO reroute   n/a       n/a       n/a       n/a       21,734  n/a          full reroute by default;
                                                                                                                     run f ended by the session
                                                                                                                     in its second pass
r14    ``e3cba92``            4           ECO reroute   -0.5      -0.5      -6.3      n/a       0       94,948       sign-off FAIL on stale rows;
                                                                                                                     routing, drc, lvs pass; a
                                                                                                                     fix without routing next
r15    ``e3cba92``            4           grt ECO       +15.3     0         +4.1      0         n/a     n/a          two passes on the global
                                                                                                                     routes; one detailed route
r15    ``e3cba92``            4           route, swaps  +9.4      0         +2.6      n/a       0       95,060       SIGNOFF PASS; clock and
                                                                                                                     power checks of the project
                                                                                                                     fail
r16    ``7bfe837``            4           grt ECO       +20.1     0         -7.2      0         n/a     93,433       gated port registers 55 ps
                                                                                                                     from the mean; free-running
                                                                                                                     again
r17    ``1b01538``            4           grt ECO       +17.7     0         -7.6      0         n/a     92,756       port registers 48.9 ps
                                                                                                                     from the mean; ECO plan to
                                                                                                                     count added load first
r18    ``1b01538``            4           grt ECO       +17.7     0         +5.5      0         n/a     92,756       port registers +17.7 ps
                                                                                                                     from the mean
r18    ``1b01538``            4           route, swaps  +3.5      0         +2.0      n/a       0       99,442       SIGNOFF FAIL: clock slew
                                                                                                                     88.3 ps at TT, die area;
                                                                                                                     xprop, partial power fail
r19    ``1b01538``            4           grt ECO       +19.3     0         +9.9      0         n/a     92,751       fixed outline, port
                                                                                                                     registers +13.4 ps
r19    ``1b01538``            4           route, swaps  +3.2      0         +2.0      n/a       0       99,838       SIGNOFF FAIL: electrical
                                                                                                                     (scan port buffers, two
                                                                                                                     slow nets); partial power
                                                                                                                     45.13%
r19t   ``1b01538``            4           tree          +0.6      0         +2.0      n/a       n/a     92,751       tree without the builder's
                                                                                                                     insertion delay: partial
                                                                                                                     45.50%, not taken
r20    ``1b01538``            4           grt ECO       +17.2     0         +6.9      0         n/a     92,751       delay buffers resized,
                                                                                                                     13 slow nets split
r20    ``1b01538``            4           route, swaps  +5.8      0         +1.9      n/a       0       99,929       SIGNOFF PASS; partial
                                                                                                                     power 44.12%; release run
r21    ``5cba93c``            4           grt ECO       +20.3     0         +10.0     0         n/a     93,062       three RTL faults mended;
                                                                                                                     8 + 1 slow nets split
r21    ``5cba93c``            4           route, swaps  +21.8     0         +2.1      n/a       0       99,655       SIGNOFF PASS; partial
                                                                                                                     power 43.92%; release run
r22    ``5cba93c``            4           grt ECO       +18.2     0         +8.9      0         n/a     98,198       xp sizes but xp33; start
                                                                                                                     51.26%
r22    ``5cba93c``            4           route         n/a       n/a       n/a       n/a       1       n/a          M1 spacing of two abutting
                                                                                                                     xp outputs; fix stage
r22    ``5cba93c``            4           route fix     n/a       n/a       n/a       n/a       1,943   n/a          DRT-1231 in the first
                                                                                                                     pass; stage unfinished
r23    ``5cba93c``            4           route, swaps  +3.2      0         +2.3      n/a       0       105,706      close pins moved first;
                                                                                                                     SIGNOFF FAIL on one net's
                                                                                                                     slew; partial 44.85%
r21v   ``5cba93c``            4           views         n/a       n/a       n/a       n/a       n/a     n/a          r21's views without the
                                                                                                                     output load; no '?' left
=====  =====================  ==========  ============  ========  ========  ========  ========  ======  ===========  ===========================

The records are ``r01_first_synthesis.rst`` (r01, r02),
``r03_placement.rst`` (r03, r04), ``r05_three_lanes.rst`` and
``r06_four_lane_placement.rst``, ``r07_backend_trial.rst``,
``r08_clock_tree.rst``, ``r09_first_layout.rst``,
``r10_routed_layout.rst``, ``r11_clean_rebuild.rst``,
``r12_eco_round.rst``, ``r13_eco_changed_nets.rst`` and
``r14_eco_signoff.rst``, ``r15_grt_eco_rebuild.rst`` (with
``r15_power_breakdown.rst`` and ``r15_views_readback.rst``) and
``r16_revised_rtl_grt.rst``, ``r17_frozen_rtl_grt.rst``,
``r18_frozen_rtl_signoff.rst``, ``r19_fixed_outline_signoff.rst``, ``r20_release_signoff.rst``, ``r21_mended_rtl_signoff.rst``, ``r22_small_cells.rst`` and ``r23_small_cells_signoff.rst``; the mutant equivalence proofs are in
``mutant_proofs.rst``. Cells after placement
leave out taps. ``signoff.csv`` holds the figures of the last whole
sign-off run, written by ``signoff run --record`` (run r21, the passing ``make signoff`` from an empty build folder). From r08 on, hold is the worse of the two corners, and
timing at global route uses the global routes' parasitics, and the trial route's row gives sign-off's worst slack over both modes with its routing violations under DRC. The ECO plan's row gives setup after the round's setup repair on the extraction, before its reroute; the ECO reroute's row gives sign-off's slack and its deck's count of V1 enclosure misses in 69 of 345 windows (the detailed router itself ended with none). r13's ECO route and reroute rows give the
detailed router's violations after the last pass that ended; neither run
reached a routed layout, so r13 has no layout picture and no sign-off run.
r14's row gives sign-off's worst slack over both modes, a clean sign-off
drc, and the final report's cells without fill, taps and SRAMs. r15's
first row gives the ECO round's second pass at global route, and its
second row sign-off's worst slack over both modes and corners after the
swap stage, sign-off's drc and the final report's cells as for r14.
r16's and r17's rows give the ECO round's second pass at global route and
the cells at synthesis with the SRAMs.
r18's first row gives the ECO round's second pass at global route and the
cells at synthesis; its second row sign-off's worst slack on the swapped
layout and the final report's cells.
r19's rows are as r18's; r19 was one ``make signoff`` from an empty build
folder at ``0c1a157``.
r20's rows are as r18's; r20 was one ``make signoff`` from an empty build
folder at ``721dfe3``, started again from the tree at ``f65a2a0`` and from
the ECO round at ``cae27ff`` (record ``r20_release_signoff.rst``, section 1).
r21's rows are as r18's; r21 was one ``make signoff`` from an empty build
folder at ``a0e2168``, with the RTL of ``5cba93c``.
r22's first row is as r18's; its second gives the detailed router's
violations after its last pass, and its third the fix stage's router at
90% of its first pass, when it stopped. r22 was ``make signoff`` from an empty
build folder at ``845c967`` with the small cell sizes, stopped after the
route stage for the fix stage that its one violation called for.
r23's row is as r18's second; r23 was ``make signoff CELL_SIZES=small`` at
``b01a3c5`` in r22's build folder, from the detailed route on.
r21v is r21's views stage run again at ``4eea91a`` with ``make
check-views`` after it (r21 record, section 13).
r19t is the trial on r19's placement in a scratch folder (record
``r19_fixed_outline_signoff.rst``, section 6), with the tree step's figures
on placement parasitics and the cells at synthesis.
