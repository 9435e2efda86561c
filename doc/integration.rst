..
   ----------------------------------------------------------------------
   integration.rst    Integration notes for the muscovite macro
   ----------------------------------------------------------------------

###########################
Muscovite-CE integration
###########################

1. The macro and its views
==========================

``muscovite`` is a flat ASAP7 hard macro with two clocks, two reset pins, a
DMRS input stream, a coefficient output stream, a register port and full
scan. The modem places one instance for each 100 MHz carrier, two in all.
The die is 225.612 x 142.560 um with the core 2.16 um inside each edge, and
signals and supplies use M1 to M7, leaving M8 and M9 to the top. Ports and
registers are defined in the interface document. Every figure below is from
run r21: one ``make signoff`` from an empty build folder of the RTL of
commit ``5cba93c``, with the flow files of commit ``a0e2168``
(``runs/r21_mended_rtl_signoff.rst``).

``make views`` writes the hand-off views below into ``build/views``. None
of them is committed, and each is rebuilt from the checkout.

==================  =============================  ==============================================
View                File                           Contents
==================  =============================  ==============================================
GDS                 ``muscovite.gds``              the routed macro, filled
LEF                 ``muscovite.lef``              abstract with signal pins on M4 and M5, supply
                                                   pins on M7 and obstructions on M1 to M7
Liberty SS and FF   ``muscovite_slow.lib``,        function-mode timing models, each written in a
                    ``muscovite_fast.lib``         session with only its corner loaded
netlist             ``muscovite.v``                final Verilog netlist without physical cells
SPEF SS and FF      ``muscovite_slow.spef``,       extracted parasitics
                    ``muscovite_fast.spef``
SDC, function mode  ``muscovite.sdc``              function constraints, ``scan_en`` held low
SDC, timing models  ``muscovite_model.sdc``        the same without input driver and output load
SDC, shift mode     ``muscovite_shift.sdc``        shift constraints at 100 MHz
scan chain order    ``muscovite_scan_chains.txt``  each chain from ``scan_in`` to ``scan_out``
layout picture      ``muscovite_layout.png``       the layout as the final report draws it
==================  =============================  ==============================================

The two SPEF files differ only in their date line, because the kit has
one extraction corner. Shift timing at the top needs the netlist and
SPEF, because the Liberty views hold ``scan_en`` low. The SRAM timing views are
typical only, so every figure that rests on them is an estimate.

2. Placement at the top
=======================

The demodulator abuts the west part of the block's south edge, under the
DMRS pins, and the equalizer sits one block away to the south-east, facing
the coefficient pins. Both streams run from west to east in the
demodulator's and the equalizer's pin order, bit 0 first within each bus
(interface document, section 2). The register port, clocks, resets and
``scan_en`` are on the west edge, the scan ports on the north edge, and the
east edge has no pin. The placement follows these rules:

- Both instances are placed unrotated and unmirrored (R0). A mirror about
  the vertical axis reverses both streams against the neighbours' order,
  and a rotation or a mirror about the horizontal axis takes the streams
  off the edge that faces them. A rotation would also lay the M7 supply
  pins along the top's M8 straps, which must cross them (section 4).
- The instance origin is placed on a multiple of 0.048 um in x and y, which
  puts the south and north pins on the kit's M5 tracks and the west pins on
  its M4 tracks (offset 0.012 um, pitch 0.048 um).
- The demodulator's DMRS pins face the block's at the same x positions on
  M5, because the abutment leaves no room for a jog.
- The coefficient nets reach the equalizer one block away within the
  coefficient budget of section 6.
- The west and north edges are kept open for routing to their pins.

3. Pins
=======

All 200 signal pins are on the die edge, as 0.024 x 0.192 um shapes on M5
along the south and north edges and 0.192 x 0.024 um shapes on M4 along the
west edge. The table below gives them by edge in placement order, with the
centre of the first and the last pin of each group measured from the
lower-left corner (x on the south and north edges, y on the west edge), as
the LEF of run r21 has them (the same positions as r15's, r19's and r20's).

=====  =====  =========================================  ========  =======  ========
Edge   Layer  Pins in order                              First um  Last um  Pitch um
=====  =====  =========================================  ========  =======  ========
south  M5     ``dmrs_valid``, ``dmrs_ready``,            22.476    23.436   0.48
              ``dmrs_first``
south  M5     ``dmrs_symbol[0..7]``                      23.916    27.276   0.48
south  M5     ``dmrs_i[0..15]``                          27.756    34.956   0.48
south  M5     ``dmrs_q[0..15]``                          35.436    42.636   0.48
south  M5     ``coef_start``                             125.148   125.148
south  M5     ``coef_symbol[0..7]``                      126.108   132.828  0.96
south  M5     ``coef_valid``, ``coef_ready``,            133.788   136.668  0.96
              ``coef_first``, ``coef_last``
south  M5     ``coef_i[0..15]``                          137.628   152.028  0.96
south  M5     ``coef_q[0..15]``                          152.988   167.388  0.96
west   M4     ``reg_req``, ``reg_write``                 90.732    91.356   0.624
west   M4     ``reg_addr[0..7]``                         91.980    96.348   0.624
west   M4     ``reg_wdata[0..31]``                       96.972    116.316  0.624
west   M4     ``clk_reg``, ``rst_reg_n``, ``clk_core``,  116.940   119.436  0.624
              ``rst_core_n``, ``scan_en``
west   M4     ``reg_ack``                                120.060   120.060
west   M4     ``reg_rdata[0..31]``                       120.684   140.028  0.624
north  M5     ``scan_in[0..15]``                         36.156    50.556   0.96
north  M5     ``scan_out[0..15]``                        51.516    65.916   0.96
=====  =====  =========================================  ========  =======  ========

The flow places the pins from the SRAM positions of each run (DMRS pins in
the channel between the transform buffers, the others beside their SRAMs),
so the LEF of every new run must be compared with this table.

4. Supply
=========

The supply pins are the M7 straps of the block's grid, running from south
to north with each VSS strap 0.072 um west of its VDD strap. The table below
gives them as the LEF of run r21 has them.

=====  =====  ========  ========  =====  ==============  =============  ===================
Rail   Layer  Width um  Pitch um  Count  First centre x  Last centre x  Extent y
=====  =====  ========  ========  =====  ==============  =============  ===================
VDD    M7     0.544     10.8      21     4.776 um        220.776 um     2.151 to 140.409 um
VSS    M7     0.544     10.8      21     4.160 um        220.160 um     2.151 to 140.409 um
=====  =====  ========  ========  =====  ==============  =============  ===================

The block's IR figure feeds each rail only where an M8 strap of that rail
crosses an M7 strap of the same rail, over the M7 strap's width. The top's
M8 straps are assumed to run from west to east at the positions below,
measured from the block's origin.

====  =====  ===============================  =========  =========
Rail  Pitch  Positions y                      M8 straps  Crossings
====  =====  ===============================  =========  =========
VDD   20 um  5, 25, 45, 65, 85, 105, 125 um   7          147
VSS   20 um  15, 35, 55, 75, 95, 115, 135 um  7          147
====  =====  ===============================  =========  =========

With these feeds the project's IR check of r21 gives a static drop of 2.75
mV (0.393%) on VDD and 2.65 mV (0.379%) on VSS at 0.7 V, with the full-load
activity and 2 mW for each SRAM (r21 run record, section 7). Sign-off, which
feeds the whole length of every M7 pin, gives 0.28% (1.97 mV) on the worse
rail, and puts the workload's power at 21.555 mW at the typical corner,
13.920 mW of it in the SRAMs (run r21).

The top must run M8 straps of each rail across the whole height of the
block at a pitch of 20 um or less, with vias to every M7 strap of the same
rail that each one crosses. The drop above is the block's own share of the
specification's 3% (design review, row R11), and the top's drop down to the
crossings adds to it. Only the positions in the table were analysed.

5. Clock insertion delay
========================

Port budgets count from the mean clock arrival at the block's registers,
which the constraints measure on the layout at each corner. The top treats
each clock pin of the block as a sink whose insertion delay is that mean,
so that the block's registers and the neighbours' see the same edge on
average. It does not balance against the latest register. The figures below
are from the sign-off run of r21 (function and shift mode alike).

=================================================  ========  ========  ========
Figure (run r21, sign-off)                         SS        TT        FF
=================================================  ========  ========  ========
``clk_core`` mean arrival at the registers         529.2 ps  383.4 ps  300.0 ps
``clk_reg`` mean arrival at the registers          148.5 ps  106.5 ps  82.8 ps
=================================================  ========  ========  ========

Sign-off holds the port registers of both clocks (the 165 ``clk_core``
registers of the stream and scan ports and the 75 of the register port)
within 24.9 ps of the mean at worst, against its limit of 50 ps; it gives
that figure over all corners, not one a corner. The project's clock report
of r21 reads the flops' late arrival at a mean of 566.1 ps (latest 633.3
ps) at SS and 319.7 ps (latest 354.9 ps) at FF. A top tree balanced at one
corner is off at the other, which the top carries in its own skew budget.

The Liberty views of r21 carry the clock insertion of the block's STA
without derates (``clk_core`` from 412.0 to 593.5 ps at SS and from 240.2
to 361.3 ps at FF, ``clk_reg`` from 108.6 to 133.6 ps and from 63.5 to
77.9 ps, rising edge). Their arcs leave out the constraints' 5% derate,
which the timing model does not apply: input arcs by 6.5 to 42.4 ps and
clock-to-output tables by 13.6 to 44.4 ps at SS, both on the optimistic
side for setup. Each output has one table per edge, made from the latest
arrival, which is up to 64.2 ps late for hold at SS and 31.1 ps at FF
(the coefficient outputs), so the top keeps that margin on paths from the
block's outputs. The tables hold the output pin's capacitance as the
port net's own, so the top reads them at its load plus that capacitance,
as OpenSTA does. ``dmrs_ready``'s port net carries 7.5 fF, and its table
reads 9.9 ps early at SS and 14.5 ps at FF against the block's timing
(r21 run record, section 13). The top balances against the table above,
not against the Liberty's clock values.

6. Port budgets
===============

Each budget is the neighbour's share of the clock period, counted from the
mean arrival of section 5 and the same in both directions of a stream. The
function-mode budgets are given in the table below. Every minimum delay is
0 ps.

==================  ================================================  ========  ======  ======
Group               Ports                                             Clock     Input   Output
==================  ================================================  ========  ======  ======
DMRS input          ``dmrs_valid``, ``dmrs_first``, ``dmrs_symbol``,  clk_core  400 ps  400 ps
                    ``dmrs_i``, ``dmrs_q``, ``dmrs_ready``
Coefficient output  ``coef_start``, ``coef_symbol``, ``coef_ready``,  clk_core  450 ps  450 ps
                    ``coef_valid``, ``coef_first``, ``coef_last``,
                    ``coef_i``, ``coef_q``
Register port       ``reg_req``, ``reg_write``, ``reg_addr``,         clk_reg   2.0 ns  2.0 ns
                    ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Scan ports          ``scan_in[15:1]``, ``scan_out``                   clk_core  400 ps  400 ps
Chain 0 input       ``scan_in[0]``                                    clk_reg   400 ps
Resets              ``rst_core_n``, ``rst_reg_n``                     none
==================  ================================================  ========  ======  ======

For an input, the neighbour's clock to output, its skew against the block's
mean arrival and the wire must fit within the input budget, and the pin
must not change before the mean arrival. For an output, the wire, the
neighbour's setup and its skew must fit within the output budget. Every
port but ``coef_ready`` is registered at the boundary. ``coef_ready`` drives
the output register, the skid register and the FIFO pop, and its path to
``coef_output.fifo_count[4]`` is r21's worst setup path at TT (+187.7 ps)
and FF (+271.8 ps).

The block was timed with a ``BUFx2`` cell driving each input and 10 fF on
each output. The Liberty views leave the driver and the load to the top and tabulate the
outputs up to 92.16 fF. Sign-off holds ``scan_en`` at 0 in function mode
and at 1 in shift mode, so no mode times a transition of ``scan_en`` and no
capture at speed is timed; in shift mode every data port has 2.0 ns of the
10 ns period. The reset pins are asynchronous and reach only the first stage of
their synchronizers. They need a clean level and no timing.

7. Resets
=========

Each reset pin is sampled by a two-stage synchronizer in its own domain.
Both clocks must run while a reset is applied, because every register uses
a synchronous reset. Edges are the rising edges of the domain's clock that
sample the pin at its new level. The counts below are those of the
interface document (sections 3.1 and 3.2).

=====================================================  ==========================
Event                                                  Edge
=====================================================  ==========================
``rst_core_n`` falls, units' copies of the reset       ``clk_core`` edge 4
applied
``dmrs_ready`` and ``coef_valid`` low                  from ``clk_core`` edge 5
``rst_core_n`` rises, copies released                  ``clk_core`` edge 8
``dmrs_ready`` rises                                   ``clk_core`` edge 9
first DMRS transfer accepted                           ``clk_core`` edge 10
``rst_reg_n`` falls, register-domain reset applied     ``clk_reg`` edge 3
``reg_ack`` low                                        from ``clk_reg`` edge 4
``rst_reg_n`` rises, register-domain reset released    ``clk_reg`` edge 3
request held from the next cycle accepted, no access   ``clk_reg`` edge 6
in flight
=====================================================  ==========================

At power-up the top starts both clocks, holds ``scan_en`` low and holds both
reset pins low for at least four rising edges of each clock, so that every
copy of each reset is applied. The pins can be released in either order. At power-up, ``coef_valid`` is
low from edge 6; every other count holds. A low level of a reset pin that one
edge samples is a reset.
The demodulator then waits for ``dmrs_ready``, and the host can present its
first request in the cycle after the register-domain reset ends.

A core reset alone clears the datapath, the tap state, the status flags and
the configuration, ``DOPPLER0`` and ``DOPPLER1`` included. A symbol in
progress ends without ``coef_last``, and a held estimate counts afterwards
only if it carries ``dmrs_first``. A register reset alone clears only the
register port and keeps the configuration.

8. Programming
==============

After reset the host reads ``ID`` (0x4D430001 at address 0x00) and writes
the registers below before the demodulator sends the first occasion. The
register map and reset values are in the interface document (section 4).
An access takes 5 to 8 ``clk_reg`` cycles, counting every cycle in which
``reg_req`` is high for it up to and including the cycle in which
``reg_ack`` is high; the design gives 5 to 6 for a single access and 6 to 7
back to back.

1. ``LINK_EN``, the transform links in bits 7 to 0 and the coefficient links
   in bits 15 to 8. The transform mask must not be zero.
2. ``LANE_EN``, ``LOOP`` (``KG``, ``KD``, ``KF``), ``DETECT_THRESHOLD`` and
   ``DROP_THRESHOLD``. Lane 0 carries the strongest tracked tap, so clearing
   the high ``LANE_EN`` bits leaves out the weakest taps.
3. ``GAP_LIMIT``, at least the longest symbol gap between two DMRS
   occasions of the pattern in use (reset value 28).
4. ``DOPPLER0`` and ``DOPPLER1``, the residual Doppler that the TRP-based
   pre-compensation leaves for each TRP, in units of 2^-16 turn per symbol
   (0.427 Hz).

While the block runs, the host keeps the duties below, which answer rows
of the design review (section 3).

- Seed both cluster Dopplers again after every core reset. With equal
  seeds every tap goes to cluster 0 and stays there (row T1).
- Announce every gap of 256 symbols or more, which the 8-bit symbol count
  aliases (row T7). Before the first occasion after such a gap the host
  writes ``GAP_LIMIT`` to 0, which makes that occasion a restart, and
  restores it once the occasion's first estimate is accepted. A core reset
  followed by the programming above serves as well.
- Repeat an access that a register reset interrupted (row T11).
- Program the registers again after a core reset. An access whose request
  the core side's synchronizer takes at ``clk_core`` edge 1 after
  ``rst_core_n`` falls, or earlier, is performed before the reset, which
  undoes a write; one taken at edge 2 or later is performed once after the
  reset, on the reset configuration (interface document, section 3.1; row
  T10). No access is lost or repeated, and no read returns zero in place of
  its value.
- Expect a link enabled again to start from a zero prediction, its first
  gain 25% of the measured one at ``KG`` = 2 (row T12). A ``KG`` of 0 for
  that occasion would take every gain of it unfiltered and avoid the step,
  but has not been simulated.
- Keep every gap of the DMRS pattern at most ``GAP_LIMIT``, because a
  pattern whose every gap exceeds it never leaves ``ACQUIRE`` (row T13).
- Change ``LINK_EN`` only between occasions (row T17).

9. Scan
=======

The block has 16 chains, stitched by location after global placement and
one clock gate at a time within each chain's strip. They shift at 100 MHz
with ``scan_en`` high and both clock pins on one tester clock, while every
SRAM chip enable is held off and every clock gate is open. In function mode
``scan_en`` must be held low, and each ``scan_out`` is then low: every
chain reaches its port through an AND with ``scan_en`` and a buffer
(``scan_out_gate_N``, input A from the chain, then ``scan_out_buffer_N``).
The chains of run r21 are listed below.

========  ===============================  =====  =======================================  =========
Chain     Ports                            Flops  Order from ``scan_in``                   At output
========  ===============================  =====  =======================================  =========
0         ``scan_in[0]``, ``scan_out[0]``  754    84 ``clk_reg`` flops, the lockup latch,  true
                                                   then ``clk_core`` flops
1 to 11   ``scan_in[n]``, ``scan_out[n]``  754    ``clk_core`` flops                       true
12 to 15  ``scan_in[n]``, ``scan_out[n]``  753    ``clk_core`` flops                       inverted
========  ===============================  =====  =======================================  =========

The lockup latch (``scan_lockup_0``, a ``DLLx1`` on ``clk_reg``) is
transparent while ``clk_reg`` is low and holds the bit of the last
``clk_reg`` flop for the first ``clk_core`` flop. Each scan flop drives the
next from its inverting output, so a chain of an odd number of flops
delivers its data inverted. The chain file gives no polarity, which the test tool
takes from the cells.

The chain file is written by the flow's scan stitching and copied by ``make
views``. Each line gives the chain, the position (``scan_in`` at 0), the
element, its kind and its clock. Because the order follows the placement,
the file must come from the same run as the netlist. The project's shift
simulation passes through every chain of r21's final netlist, but with zero
delay and one clock, so the latch's polarity and hold on the hops rest on
sign-off's shift-mode timing. No test patterns
have been made, and sign-off's fault check does not apply to the block.

10. Known limitations
=====================

The open items below affect the top. Each is a row of the design review
(section 3) or of the list of open sign-off items.

======================================================================  =======================
Limitation (figures from run r21)                                       Row
======================================================================  =======================
Residual Dopplers seeded by the host (section 8)                        T1
Symbol gaps of 256 or more announced by the host (section 8)            T7
A register reset can cut an access                                      T11
A link enabled again starts from a zero prediction                      T12
Every gap of the DMRS pattern at most ``GAP_LIMIT``                     T13
Liberty arcs without the block's 5% derate, one clock-to-output table   ``views-liberty``
per edge for setup and hold, and ``dmrs_ready`` up to 14.5 ps early
(section 5)
SRAM timing and power from typical-only views, so every figure that     (estimate)
rests on them is an estimate
======================================================================  =======================

The other open items (two surviving mutants, and the cell count and
starting utilization against the requirements' figures) do not change the
views.
