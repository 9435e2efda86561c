..
   ----------------------------------------------------------------------
   r09_first_layout.rst    First whole layout and sign-off run
   ----------------------------------------------------------------------

##########################################
r09: first whole layout and sign-off run
##########################################

1. What was run
===============

The four-lane RTL of record (``e3cba92``) in the build folder ``lanes4``,
from the tree of r08, with the stock timing repair at global route. The
stamped detailed route (30 passes at most, 8 threads) was stopped in its
second pass: the first had taken 73 minutes and left 27,950 violations, and
the second was on course for as long, which would not have finished in the
session. The layout was then made by ``make trial-signoff VARIANT=lanes4``:
one detailed-routing pass on 14 threads, fill, the final report and GDS in
the folder ``lanes4_routed``, the hand-off views, the whole sign-off run and
the project's own checks on that layout. The ECO round did not run on it.

2. Result
=========

=============================  ==================================================
Step                           Result
=============================  ==================================================
repair at global route         120 buffers for 68 slew misses; setup repair of
                               603 endpoints (191 resized, 35 buffers) ended at
                               -29.4 ps in its own session; 158 hold buffers
global route after repair      no overflow; 93,553 cells, 59.22% utilization
                               with the SRAMs
timing at global route         slow setup WNS -41.6 ps, TNS -95.9 ps on 5
                               endpoints; hold WNS -1.7 ps (slow) and -49.9 ps
                               on 18 endpoints (fast); ``make stage-report``
stamped detailed route         first pass 73 min on 8 threads, 27,950
                               violations (9,862 end-of-line keep-out, 8,432
                               recheck, 4,155 short, mostly on M2 and M3);
                               stopped in the second pass
trial detailed route           second pass still running when this record
                               was written
=============================  ==================================================

Worst setup endpoints at global route after repair (slow corner)::

   reg_bank.acknowledge_data[6]$_SDFFE_PP0P_/D          -41.58
   _161959_/ENA (ICGx1_ASAP7_75t_R)                     -18.55
   dmrs_loader.input_take$_SDFF_PP0_/D                  -17.34
   _161958_/ENA (ICGx1_ASAP7_75t_R)                     -17.12
   lane[1].tap_lane.twiddle.direct_value[9]$_DFF_P_/D    -1.30

3. Not yet run
==============

The trial layout's final report, GDS, views, the whole sign-off run and the
project's checks on the final netlist had not run when this record was
written.

