..
   ----------------------------------------------------------------------
   r07_backend_trial.rst    Scan, clock tree and global route trial
   ----------------------------------------------------------------------

###############################################
r07: scan, clock tree and global route (trial)
###############################################

1. What was run
===============

The back-end stages on the three-lane RTL (``8e2509f``, the RTL of r05):
scan stitching after global placement, the clock tree with the project's
scripts (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), hold repair by delay
cells ahead of global routing (``flow/grt_pre.tcl``), global routing and a
detailed routing capped at 12 iterations. The tree and global route were run
by the stages' ORFS commands, outside the hashed stamps, because an SDC
commit had changed the synthesis hash.

2. Result
=========

=============================  ==================================================
Stage                          Result
=============================  ==================================================
scan                           16 chains of 648 and 649 flops; the 84 clk_reg
                               flops and a DLLx1 lockup latch head chain 0
placement                      77,361 cells, 56.5%, WNS +17.9 ps (ideal clocks)
clock tree                     1,641 tree buffers; register arrivals 615.7 to
                               710.8 ps, mean 665.3 ps (95 ps spread; 474 to
                               683 ps before the gated branches were balanced);
                               WNS +2.5 ps, hold -154 ps before repair
global route                   6,413 delay cells for hold, 83,186 cells, 60%;
                               overflow 0 on every layer; setup WNS -228.6 ps,
                               TNS -17,864 ps; hold -64.9 ps (slow), -48.4 ps
                               (fast)
detailed route                 not finished in the session
=============================  ==================================================

3. Cause and fix
================

``repair_timing -hold`` made no progress on the scan hops between gated and
free-running branches. It added about 8,000 buffers with almost no change and
stayed at -131.8 ps on ``tap_state.banks[0].lanes[2].valid/SI``. The tree
builder balances gated against free branches coarsely, and the gap between
them was about 150 ps at the fast corner after balancing at the slow one.
Delay cells at each failing pin cleared most of the hold misses but cost
setup, which is where the -228.6 ps at global route comes from. The worst
setup endpoints at global route (``fft_control.result0``,
``fft_control.buffer0_address[2]``, ``symbol_sequencer.symbol_lanes[2]``,
``dmrs_loader.even_i[13]``) met timing after the tree.

The next run should stitch chains within one clock branch (by gate) rather
than by placement strips, so that scan hops do not cross branches, and
balance the tree at both corners before any hold repair.

4. Not checked
==============

No GDS, DRC, LVS, extracted timing or sign-off run came from this trial. The
four-lane design of record (r06) has not been taken past placement.

A sign-off run that was started by mistake on the three-lane synthesis
reported gate-level failures in eight bench runs, for example ``READ of 02
at word 6 returned 00000007, expected 0000000f``. That netlist has three
lanes while the vectors are for four, so ``LANE_EN`` reads back 0x7. The
gate-level check of the four-lane synthesis passes every run (record r06).
