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
