..
   ----------------------------------------------------------------------
   ci_timings.rst    Continuous-integration time before and after
   ----------------------------------------------------------------------

#########################
CI time before and after
#########################

1. Change
=========

CI took 1,497 s at the last landing before this change, against the aim of
20 minutes. The flow to detailed placement was the critical path, and the
function checks (lock, design, bench, coverage, mutants) finished beside it
in 4 minutes. The flow in CI now stops at the stitched global placement,
which is what the requirements ask CI to run. Resize and detailed placement
stay in ``make place``. The floorplan and scan check reads the stitcher's
plan on the global placement (``SCAN_PLAN_ONLY=1`` writes the chains it
would stitch and changes no database), the early sign-off run reads the
stitched global placement, and the model test and the function checks run
beside the flow. Thread counts are pinned (flow 8, function checks 6, early
run 6, the small checks 1 each) and never add up to more than the 15 cores.

2. Timings
==========

The table below gives each step's time. "Before" comes from the log and
stamp times of the last CI run. "After" was measured by ``tests/ci.sh`` on
a clean copy of the checkout at reduced thread counts (flow 4, function
checks 3, early run 3) while other jobs kept the one-minute load between 3.8
and 11.5, so it is pessimistic.

=========================================  ==========  =========  ==============================
Step                                       Before (s)  After (s)  Where it runs now
=========================================  ==========  =========  ==============================
model test                                 6           6          beside the flow
function checks                            239         706        beside the flow (3 threads)
synthesis                                  226         218        flow
floorplan                                  124         133        flow
IO placement steps                         41          48         flow
global placement                           478         452        flow
flow check after global placement          103         95         flow
scan stitching                             27          33         flow
resize and detailed placement              229                    left CI
flow check on the stitched database        91          118        beside the early run
floorplan check on the placed database     52                     replaced by the next two rows
scan plan                                              31         beside stitching
floorplan check on the plan                            28         after the plan
early sign-off run                         109         244        critical path (3 threads)
total                                      1,497       1,224
=========================================  ==========  =========  ==============================

The early run alone took 151 s at CI's 6 threads, which put the whole run
at about 1,131 s. A whole ``make test`` at CI's own thread counts on a
clean copy of commit ``f43159e``, with an empty home and its own build
folder, then took 1,090 s (18 min 10 s) with 7 checks passing, while the
machine ran nothing else of weight.

3. What CI no longer checks
===========================

Resize and detailed placement no longer run in CI. On the global placement
the floorplan check reports cells inside macro halos as not checked (222 in
the measured run, which detailed placement moves out), and the lockup
latch's cell and wiring are checked only on the placed database, since the
plan names the latch without its connections. The early run judges tap
distance only for cells already on a row (84,601 of 84,803). All of these
are still checked by ``make place`` and its floorplan check.

4. Second cut
=============

``.ci/run`` on a clean checkout of ``f30716e`` took 1,379 s on an
otherwise idle machine, and the landing CI of the same work 1,382 s, over
the 20-minute aim. The steps were timed again beside the first stages of
run r20 (commit ``721dfe3``), at CI's own thread counts for the flow (8)
and the function checks (6), from the stage logs and ``time``:

=========================================  ========  =====================================
Step                                       Time (s)  Note
=========================================  ========  =====================================
function checks (design, bench, coverage,  534       mutants 532 s of it, beside the rest
mutants), 6 threads
synthesis                                  234       one thread in the main
floorplan                                  151       four steps, 23 to 61 s each
IO placement steps                         64
global placement                           386       190% CPU: the placer barely threads
flow check after global placement          80        the two modes one after the other
scan stitching                             24
early sign-off run, 6 threads              103       the machine loaded with r20's placement
flow to stitching, in all                  939
=========================================  ========  =====================================

The flow is the critical path and the function checks end about 400 s
before it does. Two changes (``d5a1f5c``): the two modes' flow checks run
side by side, which saves about 40 s of the global stage, and the early run
waits for the function checks, which have ended by then, and takes their
threads (13 in place of 6), so that it no longer shares the machine with
them. From the figures above CI should take about 939 - 40 + 60 = 960 s of
flow and early run, plus installation and start-up.

Two whole runs of ``.ci/run`` were then timed on clean checkouts with an
empty home and an otherwise idle machine:

=========================================  ===========  ===========
Step (end time from the start)             ``e352505``  ``f89a39e``
=========================================  ===========  ===========
synthesis                                  224 s        307 s
floorplan                                  375 s        508 s
global placement                           958 s        1,017 s
scan stitching                             1,049 s      1,051 s
whole run, 7 of 7 passing                  1,220.7 s    1,204.1 s
=========================================  ===========  ===========

The first run took 20.7 s over the aim. Its global stage checked the
constraints on the open chains (about 50 s) before stitching, and CI checks
them again on the stitched placement beside the early run; CI now skips
the first of the two (``GLOBAL_CHECK=0``, ``f89a39e``, timed on a checkout
of the same tree). The second run saved that, but its synthesis and
floorplan took 133 s longer than the first's on the same inputs, so it
still ended 4.1 s over the aim. The spread between the two runs (83 s in
synthesis alone, single-threaded, with the function checks beside it)
was not explained, and no further cut was made.
5. After the release
====================

The CI run at the landing of ``ff3e716`` passed in 1,048 s, under the aim,
on the flow and checks described above; the spread against the two runs of
section 4 was not explained either.

The RTL mend (``5cba93c``) lengthens two bench runs (``registers`` by 72
accesses across a core reset, ``abandoned`` by two parts of about 23,000
estimates), which every mutant repeats. One ``.ci/run`` was made on a clean
checkout of ``a6b52f5`` at lowered thread counts (flow 3, function checks
2, early run 3), beside run r21's flow on 8 threads and a proof on one: it
passed its 7 steps in 1,614 s, the mutant group alone taking 1,348 s on 2
threads. At the usual counts the function checks ran once in the same
setting beside r21's flow: mutants 562 s, bench 49 s, coverage 56 s on 6
threads, still shorter than the flow to stitching that CI waits for.

The CI run at the landing of ``ca41bd7``, the first on a clean checkout at
the usual counts after the mend, passed in 1,135 s. Its step times were not
seen here, only the total that the landing reported.

``.ci/run`` on a clean checkout of ``0321bd5``, which adds the
``CELL_SIZES`` switch and the fix stage (neither used by CI), passed its 7
steps in 1,158 s on an idle machine at the usual counts.

The CI run at the landing of ``70aafe4`` passed in 1,012 s. ``.ci/run``
on a clean checkout of ``78f7ed7``, which adds the close-pin step before
detailed routing and the new views and view checks (none used by CI),
passed its 7 steps in 1,023 s on an idle machine at the usual counts.
