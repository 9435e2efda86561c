..
   ----------------------------------------------------------------------
   r06_four_lane_placement.rst    Four-lane placement of the final RTL
   ----------------------------------------------------------------------

###########################################
r06: four-lane placement of the current RTL
###########################################

1. What was run
===============

``make place VARIANT=lanes4`` on RTL ``e3cba92`` (four lanes), followed by
the place report, the floorplan and scan check, and the project's gating,
threshold, power and IR checks on the placed database. Synthesis used the
function SDC as it stood at ``f8f6307``. The stages from synthesis to
placement were kept when a later SDC commit (``909836a``, the ``scan_in[0]``
input delay, read again from the tree on) changed the stage hash, so this
database's synthesis is one SDC commit older than the checkout.

2. Result
=========

::

   standard cells                  87013     (synthesis)
   core                          221.292 x 138.240 um
   utilization                     54.00 %
   setup, ideal clocks, placement parasitics
   worst slack max -1.8
   tns max -16.3
   PASS         scan chains                  16 chains of 710 711 flops
   FIGURE clock_gated_pct 98.79
   FIGURE slvt_pct 17.65
   FIGURE power_idle_pct 5.87
   FIGURE power_partial_pct 41.52
   FIGURE ir_drop_vdd_pct 0.442
   FIGURE ir_drop_vss_pct 0.449

===============================  =================  =================  =================
Figure                           r04                r05                r06
===============================  =================  =================  =================
LANES                            4                  3                  4
cells at synthesis               104,479            76,285             87,013
cells after placement            102,351            74,002             84,639
WNS after placement              +12.1 ps           n/a                -1.8 ps
SLVT share of cells              27.84%             17.06%             17.65%
flops behind a gate              98.75%             98.66%             98.79%
idle power (of full)             5.62%              6.71%              5.87%
partial power (of full)          38.60%             47.09%             41.52%
full-load standard-cell power    14.884 mW          10.482 mW          12.061 mW
IR drop VDD / VSS                0.42% / 0.37%      0.485% / 0.452%    0.442% / 0.449%
===============================  =================  =================  =================

The failing endpoints of r06 are the ``SE`` pins of scan flops in the tap
state and the lanes. ``scan_en`` has the DMRS budget of 400 ps in function
mode and reaches about 11,400 flops, so its buffer tree takes the rest of
the cycle. Data paths between registers meet timing.

The synthesized netlist of r06 was simulated by ``signoff run --only
gatesim`` (from a configuration copy that points at it): every bench run
passes on it from three random starts and from all ones.

::

   ERROR gatesim      11 of 12 items passed, 212 s
           error final/build: files.odb: there is no file .../lanes4/6_final.odb

The one item that errors is the final netlist, which does not exist yet.

3. Not checked
==============

No clock tree was built on this database, so hold, skew and clock power are
not in these figures.
