..
   ----------------------------------------------------------------------
   r16_revised_rtl_grt.rst    Revised RTL to the ECO round at global route
   ----------------------------------------------------------------------

#####################################################
r16: the revised RTL through the ECO round, then back
#####################################################

1. What was run
===============

The RTL revision after r15 (commit ``7bfe837``: sidelobe rejection, tap
ranking and slot merge, a registered reset copy for each unit, the DMRS
input data registers loaded only with a transfer, and inactive lanes
holding their phase) was taken from an empty build folder through ``make
eco VARIANT=rev`` on 8 threads: synthesis, floorplan, placement, the clock
tree, global route and the ECO round's two passes. A third pass of the ECO
round was then run by hand on the result, as a probe. Detailed routing was
not started. A trial of the reset copies alone (commit ``97e7697``, variant
``trial1``, 6 threads) reached global route before it.

2. Results
==========

Synthesis gave 93,433 cells (93,428 standard cells and the five SRAMs)
against 87,018 for r15, 17,164 um2 with the SRAMs, and global route had no
overflow (26.05% of the routing resource used). The table below gives the
slack and the port registers' worst offset from the flops' mean arrival at
each step, on the global routes.

==============================  ========  ========  ===================================
Step                            Setup ps  Hold ps   Port registers from the mean
==============================  ========  ========  ===================================
trial1 global route             +0.04     +5.0      not measured
global route                    +0.27     +5.0      +25.7 ps (``dmrs_loader.index[7]``)
ECO round, first pass           +20.1     +4.9      +46.8 ps (``dmrs_loader.ready``)
ECO round, second pass          +20.1     -7.2      +55.0 ps (``dmrs_loader.input_q[11]``)
third pass, by hand             +16.0     +5.0      +64.7 ps (``dmrs_loader.input_q[9]``)
==============================  ========  ========  ===================================

The tree step had already reported the port registers 40.9 ps from the
mean (697.2 ps) before and after its own correction, where r15's and
trial1's tree steps brought them to 18.1 ps and 16.6 ps.

3. Cause and fix
================

The gated DMRS input data registers are port registers, and each of them now
hangs below the clock gate that synthesis inferred from the transfer. The
tree step and the ECO round bring late port registers up their tree, which a
gated register cannot leave, so every pass moved them among the nets below
the gate and mispredicted where they would land. Sign-off's port skew
(50 ps, 43.0 ps in r15 with 24.1 ps at global route) could not pass, so the
route was not started.

The registers were made free-running again (commit ``1b01538``), as the
specification's rule for port registers had asked, and the pair average now
takes them only with an estimate taken, which keeps most of the power
saving of the change on the logic behind them. The flow was started again
from synthesis as r17. The gated registers' own clock power (about 0.22 mW
of r15's partial load, with the ECO round's delay chains on their clock
pins) is given up by this.

4. Not checked
==============

No detailed route, extraction, sign-off or power run was made on r16.
