..
   ----------------------------------------------------------------------
   mutant_proofs.rst    Equivalence proofs of the surviving mutants
   ----------------------------------------------------------------------

###########################################
Equivalence proofs of the surviving mutants
###########################################

1. What was proved
==================

Sign-off's mutant run on the RTL of commit ``5cba93c``, the mended RTL,
leaves two survivors, 100 and 105, which its own one-minute proof did not
decide; 105 is the mutant numbered 104 on the RTL of ``1b01538``. Mutant 26,
a survivor on ``1b01538``, is set aside by sign-off on the mended RTL, and
its proof is kept. Each is proved
equivalent here with SymbiYosys by k-induction on a miter. The miter holds
the RTL module and a mutant copy of it, which ``formal/mutate.py`` writes at
run time from the repository's file by changing exactly one line (it stops
with an error when that line is not found exactly once). Both copies get the
same inputs. Their outputs are asserted equal, and so is every register and
memory word, listed by ``formal/correspond.py`` from the module as Yosys
reads it (for mutant 26 every one but ``measured_i``, see section 2). The
mutants are given in the table below.

=======  ===================================  ==========================================  ===============================
Mutant   Place                                Change                                      Why it is equivalent
=======  ===================================  ==========================================  ===============================
100      ``rtl/dmrs_loader.v`` line 101       ``mask != 8'd0`` in ``active_next``         the transform mask is not zero
                                              stuck at 1                                  at ``dmrs_first`` (interface
                                                                                          document, section 1.1), so the
                                                                                          term is 1 whenever it is used
105      ``rtl/tap_detector.v`` line 77       ``read_request`` with ``step[0]`` stuck     the odd step reads the word of
                                              at 0, so the detector also reads in odd     the step before again, and the
                                              steps                                       profile is not written between
26       ``rtl/tap_tracker.v`` line 533       reset value of ``measured_i`` with bit 1    ``measured_i`` is loaded at the
         (constant on line 534)               inverted (``14'd2``)                        result of ``OP_GAIN_REAL``
                                                                                          before any read
=======  ===================================  ==========================================  ===============================

2. Proof set-up
===============

The proofs differ in scope and start, as the following table shows.

===============  =============================  ==========================================  ==========================================
Item             Mutant 100                     Mutant 105                                  Mutant 26
===============  =============================  ==========================================  ==========================================
Scope            ``dmrs_loader``                ``tap_detector`` with a model of the        ``tap_tracker`` with its SRAMs, twiddle
                                                registers of ``power_profile`` around its   ROM and arithmetic unit
                                                SRAM, one array read by both copies
Start            reset in the first cycle,      reset in the first cycle, every register    every register and SRAM word equal in
                 every register equal in both   equal in both copies but otherwise free     both copies but otherwise free
                 copies
Inputs           free, with the assumption      free, with the assumption below             all free, reset included
                 below
Engine           ``smtbmc z3``                  ``smtbmc z3``                               ``smtbmc --unroll z3``
Induction depth  5                              12                                          3
===============  =============================  ==========================================  ==========================================

The proof of mutant 100 assumes the rule of the interface document (section
1.1) that ``LINK_EN.transform`` is not zero at a transfer that carries
``dmrs_first``. With a zero mask the mutant keeps ``dmrs_ready`` high while
the empty occasion's start is on its way to the tracker, so the mutant is not
equivalent under every input, and no bench run can catch it without breaking
that rule.

The proof of mutant 105 assumes that no scan starts and that the readout side
neither reads nor writes the profile while the detector searches. The
specification (section 5.2) gives the reason: the list is ready at most
4,352 cycles after the last profile write of an occasion, and the next
occasion's first readout follows the last one after 5,240 cycles. The
proof starts from a reset. Without it the base case fails at once, because
a start in the middle of a search lets the mutant's extra read leave a
different word on its SRAM output than the RTL's.

For mutant 26 a flag in the miter records whether ``measured_i`` has been
loaded since the last reset. While it is clear the two copies of
``measured_i`` may differ, and four assertions on the controller hold
instead: no operation from ``OP_GAIN_REAL`` + 1 to ``OP_STEP_IMAG`` is under
way, ``OP_GAIN_REAL`` has not passed its result cycle, the phase is 0 outside
``STATE_OPERATE``, and ``STATE_DIFFERENCE`` and ``STATE_GAIN`` follow only
``OP_STEP_IMAG``. These are the states that read the gain.

The clock gate of the tracker is modelled open (``formal/models.v``), since
the proofs have one clock. The 256x64 SRAM model keeps its array as one flat
register with the read-before-write behaviour of the simulation model.

3. Results
==========

The proofs of 105 and 26 ran from the work tree of commit ``a6b52f5`` on
the mended RTL, on one thread each (``sby -j 1``), beside the flow's run
r21 on 8 threads, with::

   make mutant-proofs

The proof of 100 ran at depth 3 in that command and passed (1 s); its
depth was then raised to 5 so that its non-equivalent mutant (section 4)
is caught in the base case, and the proof was run again at depth 5 alone
(``sby -j 1 -f -d build/formal/100/prove formal/mutant_100.sby prove``).
The verdicts, with the times that sby reported:

========  =======  ====================  ===============
Mutant    Result   Induction depth       Time (sby)
========  =======  ====================  ===============
100       PASS     5                     2 s
105       PASS     12                    46 s
26        PASS     3                     823 s
========  =======  ====================  ===============

4. Bad inputs
=============

The same proofs were run on a non-equivalent mutant of each module with::

   make mutant-proofs-bad

For the loader the same term is stuck at 0, so a first estimate with a
held start lowers ``dmrs_ready``; at depth 3 its base case passed and the
induction failed (UNKNOWN, exit 4, which the target counts as a failure),
and at depth 5 the base case fails at step 3 on the equality of
``dmrs_ready`` (``mutant_100.sv`` line 124, 1 s, exit 2). For the detector the same line has ``step[0]`` stuck at 1, so the detector
never reads the profile. For the tracker the reset value of ``doppler_zero``
has bit 1 inverted (``rtl/tap_tracker.v`` line 1294), which register readback
shows at once. Both proofs fail in their base case and the target exits with
an error.

.. code-block:: text

   FAIL  mutant 105 bad (sby exit 2)
     failed assertion mutant_105._witness_.check_1822 at mutant_105.sv:148.9-148.51 step 3
   FAIL  mutant 26 bad (sby exit 2)
     failed assertion mutant_26._witness_.check_4481 at state.svh:123.5-123.59 step 1

The detector's trace fails on the assertion that the mutant reads whenever
the RTL does (5 s). The tracker's fails on the equality of ``doppler_zero``
one cycle after a reset (392 s).

5. Notes and limits
===================

Earlier proofs of these mutants, made outside the repository, checked a
property of the RTL alone (the read data of a hand-written second read path
for 105, then numbered 104, and the order of loads and reads of ``measured_i`` for 26). They did
not read a mutant copy. The proofs here replace them and are not the same
proofs, so their depths and times differ.

Yices did not finish the step after the start of the detector's base case
within 15 minutes, and z3 without unrolling did not finish the tracker's
induction step in that time, so the engines differ between the proofs. A
first version of the tracker proof kept the SRAMs and the twiddle ROM as
memories and started from zeros. Its induction failed on the ROM, whose
content is free in the induction step, and with the ROM mapped it passed
after 12 minutes.

Only the three modules are proved, each under the conditions of section 2.
The no-access assumption of mutant 105 rests on the specification's timing,
and the non-zero mask of mutant 100 on the interface's rule; neither is
proved here. Sign-off does not read these proofs, so its table still lists
100 and 105 as survivors.
