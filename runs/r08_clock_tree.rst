..
   ----------------------------------------------------------------------
   r08_clock_tree.rst    Clock tree and global route of the four-lane design
   ----------------------------------------------------------------------

##################################################
r08: clock tree and global route, four lanes
##################################################

1. What was run
===============

The four-lane RTL of record (``e3cba92``, unchanged since) from the
floorplan of r06, in the build folder ``lanes4``: scan stitching again with
the chains taken gate by gate, detailed placement, the clock tree with
``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``, and global routing. The
synthesis, floorplan and global placement stamps of that folder are the
ones carried over once by hand in r06. The global-route stamp was written by
hand once, after a second, stray run of the same stage had moved its log
away and stopped ``make`` at the log copy; the database had been written.

Three tree experiments on the r06 placement came first, each read at
placement parasitics, and the last row is the flow's tree on this run's
placement:

==========================================  ===========================  ==================
Tree                                        Register arrivals (slow)     Delay buffers
==========================================  ===========================  ==================
builder only                                576 to 753 ps                0
builder with ``-balance_levels``            576 to 753 ps (no change)    0
builder, then delay at every early leaf     698 to 812 ps                4,659
builder, then delay pushed up the tree      670 to 748 ps, 5% to 95%     419
                                            within 26 ps
==========================================  ===========================  ==================

A buffer or gate of the tree gets as many BUFx2
delay steps (about 20 ps each at the slow corner) as the latest register
below it allows, towards the 90th percentile of the arrivals, less what was
already put above it.

2. Result
=========

=============================  ==================================================
Step                           Result
=============================  ==================================================
scan                           16 chains of 710 and 711 flops; 931 of 11,369
                               hops join flops of different clock branches
tree balance                   419 delay buffers in three rounds; arrivals 669.8
                               to 748.3 ps, 5% and 95% at 694.8 and 721.1 ps,
                               mean 705.3 ps (slow, placement parasitics, clock
                               wires on M5)
port registers                 166 on the stream and scan port paths; none
                               found an earlier leaf within 30 um, 9 got delay
                               buffers of their own; worst 26.6 ps from the mean
repair after the tree          setup WNS +0.27 ps; 4,265 hold buffers for 1,513
                               endpoints, hold WNS +3.88 ps at both corners
global route, first pass       no overflow after 10 extra iterations; M2 45.6%,
                               M3 36.2% used; no delay cells were needed ahead
                               of it
timing at global route         slow setup WNS -231.9 ps, TNS -53,112 ps on
                               1,024 endpoints; hold WNS -84.9 ps (slow) and
                               -83.9 ps (fast)
=============================  ==================================================

The project's clock check (``make check-clock`` on ``4_cts.odb``, its own
session a corner, platform wire estimates) read a mean latency of 732.0 ps at
the slow corner and 436.7 ps at the fast one, register skew 110.6 and 103.5
ps, and the worst port register 53.5 ps from the mean (``dmrs_loader.ready``),
over its limit of 30 ps. The flow's own figure for the same register set was
26.6 ps with clock wires estimated on M5. Which of the two estimates the
routed tree follows is read again after extraction.

3. Cause and fix
================

The setup misses at global route are mostly weak flops and gates driving
nets that the global routes make longer than placement estimated (for
example ``power_profile.profile_read[15]`` driving 16.6 fF with a 218 ps
slope), and clock branches whose global routes differ from the M5 estimate
by up to 90 ps. Detailed routing was started once on this database and
stopped during pin access. Global routing now keeps the stock timing repair
(``SKIP_INCREMENTAL_REPAIR = 0``), which r09 records.

4. Not checked
==============

No detailed routing, extraction or sign-off run came from this run.
