..
   ----------------------------------------------------------------------
   integration.rst    Integration notes for the muscovite macro
   ----------------------------------------------------------------------

###########################
Muscovite-CE integration
###########################

1. The macro
============

``muscovite`` is a flat hard macro with two clocks, two reset pins, three
stream and register interfaces and full scan. The modem places one instance
for each 100 MHz carrier. The demodulator abuts the macro's south-west edge
and the equalizer sits one block away to the south-east. Ports, timing and
pin order are given in the interface document (sections 1 and 2).

2. Views
========

``make views`` writes the hand-off views into the build folder. None of them
is committed, and each is rebuilt from the checkout.

=====================  ============================================================
View                   Contents
=====================  ============================================================
GDS                    the routed macro, filled
LEF                    the abstract, with pins and obstructions on M1 to M7
Liberty SS and FF      timing models, each written in a session with one corner
netlist                the final Verilog netlist
SPEF SS and FF         extracted parasitics
SDC                    the function-mode and shift-mode constraints
scan chain order       each chain's elements from ``scan_in`` to ``scan_out``
=====================  ============================================================

The SRAM timing views are typical only, so every figure that rests on them
is an estimate.

3. Clocks and resets
====================

``clk_core`` (1.0 GHz) and ``clk_reg`` (250 MHz) are asynchronous in
function mode and come from one 100 MHz tester clock in shift mode. Both
reset pins are asynchronous and are synchronized inside the macro. The
clocks must run while a reset is applied, because every register uses a
synchronous reset.

Port budgets count from the mean clock arrival at the macro's registers, so
the top balances its clock to the macro's clock pins against that arrival,
not against the insertion delay.

4. Power
========

The supply pins are the M7 straps of the block's grid (0.544 um wide on a
10.8 um pitch). M8 and M9 are free for the top. The block's IR analysis
assumes that the top's M8 straps cross the M7 pins at a fixed pitch and
feeds the grid only at those crossings. The pitch and the measured drop are
given in the run records (``runs/``), so that the top can budget its own share
of the drop.

5. Scan
=======

The macro has 16 scan chains, balanced to within one flop and stitched by
location, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the north edge and
``scan_en`` on the west edge. Chains shift at 100 MHz with ``scan_en`` high,
during which every SRAM chip enable is held off and every clock gate is open.
The ``clk_reg`` flops head one chain, followed by a lockup latch.
