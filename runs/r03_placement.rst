..
   ----------------------------------------------------------------------
   r03_placement.rst    Placement timing at the slow corner
   ----------------------------------------------------------------------

#############################
r03, r04: placement timing
#############################

1. What was run
===============

``make place`` on RTL ``a52c8ad`` (four lanes): floorplan at 54%, macros and
pins by script, grid to M7, timing-driven and routability-driven global
placement at a density of 0.60, resizing, detailed placement. Timing was read
from the placed database with the committed SDC by ``flow/place_report.tcl``,
with ideal clocks and placement parasitics.

2. Cause and fix
================

r03 ended at a worst slack of -43.9 ps on 22 endpoints. The resizer's repair
ran only on electrical rules before legalization, so no setup repair was
done after global placement. A setup repair (``repair_timing``) was added
after resizing and ahead of legalization. r04 then met timing:

::

   setup, ideal clocks, placement parasitics
   worst slack max 12.1
   tns max 0.0

The worst endpoints of r04 all start at the core reset register, which
drives about 11,000 flops through 7 buffer levels (about 730 ps). The next
data paths, with the reset and ``scan_en`` set aside, are the bank select
into the lane gains (25.0 ps), the register-bank address decode into the
read data (28.8 ps), the tracker's slot select into a slot's delay
(31.8 ps) and ``coef_ready`` into the FIFO count (40.8 ps).

=======================  =============  =============
Figure                   r03            r04
=======================  =============  =============
WNS                      -43.9 ps       +12.1 ps
TNS                      n/a            0
cells                    106,341        106,341
utilization with taps    56.2%          56.2%
SLVT share of area       n/a            23.0%
=======================  =============  =============

3. Not checked
==============

Hold, clock skew and the clock-gate enables under a real tree were not
timed at placement. The RTL of these runs had four lanes.

The placement picture (``doc/figures/placement_r04.png``) shows that the
placer does not keep the planned regions. The transform sits in its channel
and near the DMRS pins, and the output FIFO near the coefficient pins, but the
tap state went to the north-west and the lane registers spread between it
and the profile SRAM, while the tracker took the east and south-east. No
region or guide holds the lanes to the south-east. Timing met without one, so
the regions were left to a later run.
