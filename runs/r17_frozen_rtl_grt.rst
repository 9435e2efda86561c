..
   ----------------------------------------------------------------------
   r17_frozen_rtl_grt.rst    Frozen RTL to the ECO round at global route
   ----------------------------------------------------------------------

##############################################################
r17: the frozen RTL through the ECO round, port registers late
##############################################################

1. What was run
===============

The RTL as frozen at ``1b01538`` (r16's revision with the DMRS port
registers free-running again) was taken from an empty build folder through
``make eco VARIANT=rev2`` on 8 threads. A third pass of the ECO round was
run by hand on the result, as a probe. ``make check-power`` and ``make
power-breakdown`` were run on the second pass's database with placement
estimates of the wires (4 threads). The sign-off function checks ran on
the frozen RTL, and gatesim on r17's synthesized netlist. Detailed routing
was not started.

2. Results
==========

Synthesis gave 92,751 standard cells and the five SRAMs (17,096 um2), and
global route had no overflow (25.67% of the routing resource used). The
table below gives the slack and the port registers' worst offset from the
flops' mean arrival on the global routes.

==============================  ========  ========  ===========================================
Step                            Setup ps  Hold ps   Port registers from the mean (683.9 ps)
==============================  ========  ========  ===========================================
tree step                       +0.61     +4.79     35.0 ps (before and after its own correction)
global route                    +0.38     +5.04     +36.8 ps (``dmrs_loader.gate_enable``)
ECO round, first pass           +11.6     -1.4      +38.6 ps (``dmrs_loader.space``)
ECO round, second pass          +17.7     -7.6      +48.9 ps (``dmrs_loader.gate_enable``)
third pass, by hand             +17.7     +5.5      +38.8 ps (``dmrs_loader.space``)
==============================  ========  ========  ===========================================

The power check at global route, with placement estimates, read 44.83% of
the full load at partial load (7.499 of 16.730 mW) and 10.86% at idle
(1.816 mW), against r15's 45.61% and 11.29% on its routed layout. It passes,
with 0.17 points to the limit before routing.

The sign-off function checks on ``1b01538`` pass: lock, design, bench (16
items), coverage (6 items) and mutants, with two survivors shown equivalent
(``signoff/pending``). Gatesim passed 12 of its 13 items on r17's synthesized
netlist; the last item needs the final netlist.

3. Diagnosis
============

The second pass moved 20 of the loader's port registers onto one higher
tree net (``clknet_3_3_0_clk_core_regs``) with a plan of about 677 ps each,
and gave ``dmrs_loader.gate_enable``, early at 661.7 ps, a buffer of its
own with a plan of 721.5 ps. On the new global routes the whole group came
out late, up to +48.9 ps. The likely cause, not yet verified, is that the
twenty added pins slowed that net and every branch below it, which the
plan's per-pin estimates do not count. The
third pass put them behind buffers of their own and reached +38.8 ps. In
r15 the second pass ended at +24.1 ps, and the detailed route widened that
by about 16 to 19 ps up to sign-off's 43.0 ps, so a route of r17 would
likely fail sign-off's 50 ps port skew. The tree step already ended 35.0 ps
from the mean here, against 18.1 ps in r15 and 16.6 ps in trial1 (the reset
copies alone), so the tree of the revised RTL, with its larger detector and
tracker, starts the round further off.

4. Next
=======

Before the rebuild by ``make signoff``, the ECO round's plan for moves onto
a higher net must count the load that it adds to that net, or hang a group
of port registers behind one buffer of their own from the start, and the
tree step's port-register correction must be read on this tree. Each can be
judged on r17's databases at global route in a few minutes.

5. Power by group and unit
==========================

Against r15's routed layout, ``dmrs_loader`` fell from 0.881 to 0.631 mW at
partial load and the sine tables from 0.350 to 0.293 mW, while the clock
tree and the register clock pins stayed near their r15 figures. These are
estimates before routing.
The tables below come from ``make power-breakdown`` on the second pass's
database.

Standard-cell power of r17 at global route, with placement estimates of the wires, by cell group at typical, with the share of each load's standard-cell total. The SRAM macros (idle 0.644, partial 3.801, full 6.694 mW) are outside that total.

================================  =======  ======  ==========  =========  =======  ======  ============
Group                             idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
================================  =======  ======  ==========  =========  =======  ======  ============
Clock gates (ICG)                   0.010     0.5       0.028        0.4    0.047     0.3         59.9%
Clock tree buffers and inverters    0.480    26.4       1.523       20.3    2.909    17.4         52.4%
Clock balancing and delay cells     0.469    25.8       0.652        8.7    0.832     5.0         78.4%
Register clock pins                 0.193    10.6       1.387       18.5    2.942    17.6         47.2%
Registers, data and output          0.104     5.7       0.835       11.1    1.932    11.5         43.2%
Hold and delay cells                0.178     9.8       0.267        3.6    0.335     2.0         79.5%
Repair buffers                      0.027     1.5       0.403        5.4    1.100     6.6         36.7%
Port and scan buffers               0.051     2.8       0.061        0.8    0.066     0.4         92.4%
Logic                               0.304    16.7       2.343       31.2    6.568    39.3         35.7%
Standard cells                      1.817   100.0       7.500      100.0   16.732   100.0         44.8%
================================  =======  ======  ==========  =========  =======  ======  ============

The same power by unit. Each unnamed cell is shared among the units of the registers, clock gates and macros that its output reaches, equally over its loads. A cell that reaches none takes the shares of the cells that drive it.

===================  =======  ======  ==========  =========  =======  ======  ============
Unit                 idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
===================  =======  ======  ==========  =========  =======  ======  ============
dmrs_loader            0.584    32.1       0.631        8.4    0.624     3.7        101.1%
fft_control            0.031     1.7       1.483       19.8    2.877    17.2         51.6%
fft_butterfly          0.041     2.2       1.651       22.0    3.275    19.6         50.4%
twiddle_rom            0.045     2.5       0.293        3.9    0.624     3.7         47.0%
power_profile          0.047     2.6       0.180        2.4    0.332     2.0         54.2%
tap_detector           0.040     2.2       0.069        0.9    0.089     0.5         76.9%
tap_tracker            0.094     5.2       0.302        4.0    0.494     3.0         61.0%
tap_state              0.045     2.5       0.060        0.8    0.073     0.4         82.1%
lane[0].tap_lane       0.049     2.7       0.838       11.2    1.630     9.7         51.4%
lane[1].tap_lane       0.065     3.6       0.064        0.9    1.748    10.4          3.7%
lane[2].tap_lane       0.059     3.3       0.060        0.8    1.926    11.5          3.1%
lane[3].tap_lane       0.054     3.0       0.902       12.0    1.752    10.5         51.5%
lane_sum               0.055     3.0       0.233        3.1    0.433     2.6         54.0%
coef_output            0.025     1.4       0.144        1.9    0.256     1.5         56.1%
symbol_sequencer       0.314    17.3       0.323        4.3    0.329     2.0         98.0%
reg_port               0.028     1.6       0.028        0.4    0.028     0.2        100.2%
reg_bank               0.184    10.2       0.184        2.4    0.185     1.1         99.1%
core_reset_sync        0.047     2.6       0.047        0.6    0.047     0.3        100.6%
register_reset_sync    0.008     0.4       0.008        0.1    0.008     0.0        100.0%
Standard cells         1.817   100.0       7.500      100.0   16.732   100.0         44.8%
===================  =======  ======  ==========  =========  =======  ======  ============
