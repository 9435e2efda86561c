..
   ----------------------------------------------------------------------
   r10_routed_layout.rst    Converged route, ECO round and sign-off
   ----------------------------------------------------------------------

###############################################
r10: converged route, ECO round and sign-off
###############################################

1. What was run
===============

The four-lane RTL of record (``e3cba92``) in the build folder ``lanes4``,
from the placement of r06, through the stamped stages ``make views
VARIANT=lanes4``: tree, global route with repair, detailed route on 14
threads, the ECO round, fill, the final report, GDS and hand-off views. The
synthesis, floorplan and global-placement stamps of that folder are the ones
carried over by hand in r06. Against r09 the flow changed in four places,
each for a cause that r09 showed:

=====================  ==========================================  =============================================
Change                 Cause in r09                                Setting
=====================  ==========================================  =============================================
tree leaves            sparse trees had leaves over 80 um, and     ``CTS_CLUSTER_SIZE = 12``,
                       clock pins up to 257 ps of slew at TT        ``CTS_CLUSTER_DIAMETER = 20``
repair margins         slew up to 401.8 ps at SS against 320       ``SLEW_MARGIN = 20``, ``CAP_MARGIN = 20``
global-route capacity  M2 46% and M3 36% full, M5 11% and M7 2%;   adjustment 0.55 on M2, 0.45 on M3, 0.30 on
                       four in five routing violations on M2, M3   M4, 0.15 on M5 to M7 (``flow/grt_pre.tcl``)
ECO round              never run on a routed database              leaf buffers, extraction read back for each
                                                                   corner (``flow/eco.tcl``)
=====================  ==========================================  =============================================

The constraints changed too. Sign-off reads ``muscovite_func_mode.sdc``
after the function constraints, which holds ``scan_en`` low, and the shift
constraints leave out hold on ``clk_reg`` data into ``clk_core`` D pins,
which shift never captures. The flow still reads the function constraints
alone, with ``scan_en`` free, so that the scan hops get their hold repair.
Read on the r09 layout (``signoff run --only sdc,constrained,exceptions,
slack,clocks,electrical``), the setup miss fell from -773.8 ps on 10,860
endpoints to -76.8 ps on 97, shift hold from -456.3 ps to the function
mode's -37.1 ps on the scan hops, and the port registers from 11,285 to
165; sdc, constrained and exceptions passed.

2. Tree and global route
========================

The builder clustered the register sinks in groups of 12 within 20 um, but
the sparse trees of free and enable registers kept H-tree leaves of up to
84 um: 244 clock nets still span more than 30 um, against 275 in r09. The
leaf buffers of the ECO round answer these. Delay balancing needed 292
buffers (419 in r09), and the registers arrived 639.5 to 731.8 ps from the
port at SS, 5% and 95% at 686.4 and 711.9 ps, mean 697.6 ps.

Global routing with the new capacities moved a third of M2's demand up:

=====  ================  ================
Layer  Demand r09        Demand r10
=====  ================  ================
M2     307,176           205,638
M3     331,532           272,175
M4     171,718           239,874
M5     80,736            122,910
M6     86,029            113,860
M7     9,545             7,438
=====  ================  ================

No overflow. The repair at global route ended at +0.5 ps setup and +5.0
ps hold, with 516 hold buffers, where r09 had ended at -41.6 ps.

3. Detailed route
=================

The stamped route converged in seven passes and 2 h 48 min on 14 threads
(peak 32.9 GB), with no violation left:

=====  ==========  =======
Pass   Violations  Time
=====  ==========  =======
0      20,110      39 min
1      2,280       65 min
2      1,479       41 min
3      49          18 min
4      2           2 min
5      2           0 min
6      0           2 min
=====  ==========  =======

The first pass left 27,950 violations in r09; end-of-line keep-out on M2
was still the largest group (5,754).

4. ECO round
============

The stamped ECO round (``flow/eco.tcl``) read the routed database and its
extraction, written out and read back for each corner, and found setup
-20.2 ps and hold -17.5 ps. It inserted 172 leaf buffers for 584 register
clock pins over 18 um from their leaf driver, repaired setup and gave 71
hold endpoints delay cells, and marked 1,290 nets to route again. Its
detailed route then went wrong: with every net's global route still in
place, the router laid a second route over the routed nets, and had
898,761 violations at 30% of its first pass when it was stopped. The ECO
now clears the guides of every net that it leaves alone (commit
``6014ca2``); the router's guide queries then fell to the 1,290 changed
nets, but its first pass, on 4 threads beside a sign-off run, had reached
10% after 19 minutes and was stopped. The round has not been seen to end
on a routed database, and this run has no ECO stamp.

5. Sign-off run on the routed database
======================================

``make noeco-signoff VARIANT=lanes4 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``
took the routed, filled database of section 3 without the ECO round
through the final stage, GDS and views (folder ``lanes4_noeco``), and ran
``signoff run`` on it. The machine was shut down while the run was in its
last checks, so the run has no verdict and no ``report.json``, and the
project's own checks did not run. The figures below are those that the run
had printed when it stopped; routing, antenna, power, ir, mutants,
gatesim, rtl, goals and record had not reported.

==============  ===========  =====================================================
Check           Result       Figure or first miss
==============  ===========  =====================================================
lock            pass
placement       pass
size            pass
structure       pass
design          pass
bench           pass
grid            pass
crossings       pass
coverage        pass
parasitics      pass
macros          pass
corners         pass
exceptions      pass
constrained     pass
sdc             pass
equiv           pass
electrical      13 of 14     the one miss was the pending row of r09 (slew), which
                             no longer matched a failing item
lvs             7 of 8       likewise: the pending row for shorts; no short is left
drc             3 of 4       likewise: the pending row for the deck's rules
clocks          14 of 17     clock slew 186.03 ps at TT on 121 pins
                             (``lane[0].tap_lane.product_i[12]/CLK``) against
                             60 ps; port skew passed, its pending row stale
slack           fail         setup in function mode at SS -31.0 ps on 19
                             endpoints (``coef_ready`` into
                             ``coef_output.fifo_count[4]``); hold -4.4 ps at SS,
                             -7.0 ps at TT and -17.5 ps at FF on 11 endpoints,
                             scan hops between clock branches
                             (``lane[1].sine_high[15]`` into
                             ``lane[0].gate_enable``/SI)
==============  ===========  =====================================================

6. What the next run takes from this one
========================================

The layout routes clean with these capacities, so routing is left as it is.
Three causes of the remaining misses move ahead of the detailed route, so
that the routed database needs as little of the ECO round as possible:

- the leaf buffers are inserted by the tree step, ahead of the delay
  balancing and the global route (``flow/clock_tree.tcl``, used by the tree
  step and by the ECO round for what is left);
- the repair at global route aims 20 ps above zero setup, the distance
  between its +0.5 ps and sign-off's -31.0 ps;
- scan hops between branches of the tree get hold delay cells to a margin
  of 25 ps ahead of global routing, the distance between the repair's
  +5.0 ps and sign-off's -17.5 ps; hops within a branch keep 5 ps.

The build folder of this run was lost with the machine, so the next run
(r11) rebuilds the level from a clean checkout with ``make signoff``.
