..
   ----------------------------------------------------------------------
   r17_frozen_rtl_grt.rst    Frozen RTL to the ECO round at global route
   ----------------------------------------------------------------------

##############################################################
r17: the frozen RTL through the ECO round, port registers late
##############################################################

1. What was run
===============

The RTL as frozen at ``1b01538`` (r16's revision with the DMRS port
registers free-running again) was taken from an empty build folder through
``make eco VARIANT=rev2`` on 8 threads. A third pass of the ECO round was
run by hand on the result, as a probe. ``make check-power`` and ``make
power-breakdown`` were run on the second pass's database with placement
estimates of the wires (4 threads). The sign-off function checks ran on
the frozen RTL, and gatesim on r17's synthesized netlist. Detailed routing
was not started.

2. Results
==========

Synthesis gave 92,751 standard cells and the five SRAMs (17,096 um2), and
global route had no overflow (25.67% of the routing resource used). The
table below gives the slack and the port registers' worst offset from the
flops' mean arrival on the global routes.

==============================  ========  ========  ===========================================
Step                            Setup ps  Hold ps   Port registers from the mean (683.9 ps)
==============================  ========  ========  ===========================================
tree step                       +0.61     +4.79     35.0 ps (before and after its own correction)
global route                    +0.38     +5.04     +36.8 ps (``dmrs_loader.gate_enable``)
ECO round, first pass           +11.6     -1.4      +38.6 ps (``dmrs_loader.space``)
ECO round, second pass          +17.7     -7.6      +48.9 ps (``dmrs_loader.gate_enable``)
third pass, by hand             +17.7     +5.5      +38.8 ps (``dmrs_loader.space``)
==============================  ========  ========  ===========================================

The power check at global route, with placement estimates, read 44.83% of
the full load at partial load (7.499 of 16.730 mW) and 10.86% at idle
(1.816 mW), against r15's 45.61% and 11.29% on its routed layout. It passes,
with 0.17 points to the limit before routing.

The sign-off function checks on ``1b01538`` pass: lock, design, bench (16
items), coverage (6 items) and mutants, with two survivors shown equivalent
(``signoff/pending``). Gatesim passed 12 of its 13 items on r17's synthesized
netlist; the last item needs the final netlist.

3. Diagnosis
============

The second pass moved 20 of the loader's port registers onto one higher
tree net (``clknet_3_3_0_clk_core_regs``) with a plan of about 677 ps each,
and gave ``dmrs_loader.gate_enable``, early at 661.7 ps, a buffer of its
own with a plan of 721.5 ps. On the new global routes the whole group came
out late, up to +48.9 ps. The likely cause, not yet verified, is that the
twenty added pins slowed that net and every branch below it, which the
plan's per-pin estimates do not count. The
third pass put them behind buffers of their own and reached +38.8 ps. In
r15 the second pass ended at +24.1 ps, and the detailed route widened that
by about 16 to 19 ps up to sign-off's 43.0 ps, so a route of r17 would
likely fail sign-off's 50 ps port skew. The tree step already ended 35.0 ps
from the mean here, against 18.1 ps in r15 and 16.6 ps in trial1 (the reset
copies alone), so the tree of the revised RTL, with its larger detector and
tracker, starts the round further off.

4. Next
=======

Before the rebuild by ``make signoff``, the ECO round's plan for moves onto
a higher net must count the load that it adds to that net, or hang a group
of port registers behind one buffer of their own from the start, and the
tree step's port-register correction must be read on this tree. Each can be
judged on r17's databases at global route in a few minutes.
