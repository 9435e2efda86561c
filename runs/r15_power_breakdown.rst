..
   ----------------------------------------------------------------------
   r15_power_breakdown.rst    Where the partial load's power goes, run r15
   ----------------------------------------------------------------------

#########################################
r15: power by cell group and unit
#########################################

1. What was run
===============

The partial load of r15 read 45.61% of the full load's 17.048 mW, against
the specification's 45%, after 44.97% (r11) and 45.12% (r14). To find the
cause, ``make check-power`` was run again on r15's final database with its
SPEF (``6_final.odb``, ``6_final.spef``; 4 threads), and reproduced r15's
figures to the last digit (idle 1.924, partial 7.776, full 17.048 mW, every
pin annotated, no replay mismatch). ``make power-breakdown`` then split each
window's standard-cell power at TT by cell group and by unit
(``scripts/power_breakdown.tcl``, ``scripts/power_units.py``; 3.5 min). The
group rows add up to ``report_power``'s total within 0.0012 mW in every
window.

Cells are grouped by the clock network, traced from the clock ports
through clock gates, buffers and inverters, and by the names that the tools
give the cells they insert. A register's clock-pin power is its internal
power less that of a second pass in which its clock is a million times
slower. Registers, clock gates and SRAMs belong to the unit in their names.
Every other cell is shared among the units whose registers, gates or macros
its output reaches, equally over its loads, and a cell that reaches none
takes its drivers' shares. No cell is left without a unit, but 4,572 cells
(0.880 mW in partial load, mostly the top of the clock tree and the reset
and scan-enable buffers) have no unit above 90%.

2. Tables
=========

Standard-cell power of r15 by cell group at typical, with the share of each load's standard-cell total. The SRAM macros (idle 0.644, partial 3.776, full 6.634 mW) are outside that total.

================================  =======  ======  ==========  =========  =======  ======  ============
Group                             idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
================================  =======  ======  ==========  =========  =======  ======  ============
Clock gates (ICG)                   0.010     0.5       0.029        0.4    0.049     0.3         58.2%
Clock tree buffers and inverters    0.457    23.7       1.492       19.2    2.882    16.9         51.8%
Clock balancing and delay cells     0.560    29.1       0.724        9.3    0.902     5.3         80.3%
Register clock pins                 0.173     9.0       1.357       17.5    2.895    17.0         46.9%
Registers, data and output          0.113     5.9       0.822       10.6    1.904    11.2         43.2%
Hold and delay cells                0.210    10.9       0.333        4.3    0.436     2.6         76.4%
Repair buffers                      0.035     1.8       0.555        7.1    1.372     8.0         40.4%
Port and scan buffers               0.046     2.4       0.055        0.7    0.061     0.4         91.4%
Logic                               0.321    16.7       2.410       31.0    6.549    38.4         36.8%
Standard cells                      1.924   100.0       7.777      100.0   17.049   100.0         45.6%
================================  =======  ======  ==========  =========  =======  ======  ============

The same power by unit. Each unnamed cell is shared among the units of the registers, clock gates and macros that its output reaches, equally over its loads. A cell that reaches none takes the shares of the cells that drive it.

===================  =======  ======  ==========  =========  =======  ======  ============
Unit                 idle mW  idle %  partial mW  partial %  full mW  full %  partial/full
===================  =======  ======  ==========  =========  =======  ======  ============
dmrs_loader            0.825    42.9       0.881       11.3    0.858     5.0        102.7%
fft_control            0.032     1.6       1.565       20.1    3.047    17.9         51.4%
fft_butterfly          0.038     2.0       1.654       21.3    3.284    19.3         50.4%
twiddle_rom            0.030     1.6       0.350        4.5    0.600     3.5         58.3%
power_profile          0.044     2.3       0.192        2.5    0.349     2.0         55.0%
tap_detector           0.027     1.4       0.054        0.7    0.067     0.4         81.0%
tap_tracker            0.101     5.2       0.269        3.5    0.428     2.5         62.8%
tap_state              0.060     3.1       0.102        1.3    0.139     0.8         73.0%
lane[0].tap_lane       0.048     2.5       0.859       11.0    1.667     9.8         51.5%
lane[1].tap_lane       0.051     2.7       0.051        0.7    1.769    10.4          2.9%
lane[2].tap_lane       0.049     2.6       0.049        0.6    1.958    11.5          2.5%
lane[3].tap_lane       0.049     2.5       0.907       11.7    1.747    10.2         51.9%
lane_sum               0.054     2.8       0.217        2.8    0.404     2.4         53.7%
coef_output            0.035     1.8       0.138        1.8    0.235     1.4         58.6%
symbol_sequencer       0.245    12.7       0.253        3.3    0.259     1.5         97.8%
reg_port               0.028     1.4       0.028        0.4    0.028     0.2        100.2%
reg_bank               0.160     8.3       0.159        2.0    0.161     0.9         98.7%
core_reset_sync        0.043     2.3       0.043        0.6    0.044     0.3         99.4%
register_reset_sync    0.006     0.3       0.006        0.1    0.006     0.0        100.0%
Standard cells         1.924   100.0       7.777      100.0   17.049   100.0         45.6%
===================  =======  ======  ==========  =========  =======  ======  ============

The partial-load window runs lanes 0 and 3 (``LANE_EN`` 0x9) and links 0 to
3.

3. Causes
=========

The free-running part of the clock network costs about 1.0 mW in every load
(1.012 mW idle, 1.017 mW partial, 1.026 mW full), while the gated part
scales with the load (43.7% of full at partial load). Most of the fixed
part belongs to ``dmrs_loader``, whose input stage sampled the DMRS bus in
every cycle. Its 72 free-running registers, the 110 ``port_delay`` cells
that the ECO round puts on their clock pins and the tree above them cost
0.53 to 0.69 mW of clock power, and the testbench drives random values on
the bus whenever ``dmrs_valid`` is low, so the logic behind them toggled as
well. This one unit adds 0.50 mW of the 0.28 mW by which partial load
exceeds 44% of the full load.

A disabled lane's multiplier operands do not toggle, but its sine table
does: synthesis moves the table ahead of its output register, so it is
driven by the next-state logic of the subcarrier phase, which followed the
broadcast ``issue_valid & issue_next_subcarrier`` whether the lane was
active or not (0.037 and 0.050 mW in lanes 1 and 2).

The balancing delay cells of the tree (74 ``delaybuf`` cells in about five
chains up to 12 deep, 0.356 mW) and the hold cells (0.333 mW at partial
load, 76% of their full-load power, a quarter of them on scan and input
port paths that the testbench drives while idle) also run at nearly the
same power in every load.

4. Fixes
========

The two RTL fixes below were made in the RTL revision that follows r15.
Their effect is estimated from r15's activity, so the figures are
estimates until a rebuild measures them.

===  ===============================================  ============  ============  ===========
ID   Change                                           Partial mW    Full mW       Partial %
===  ===============================================  ============  ============  ===========
F1   the DMRS input data registers load only with a   -0.30         -0.19         44.35
     transfer, so synthesis gates their clock
F2   an inactive lane holds its subcarrier phase      -0.074        0             45.18
     F1 and F2 together                                                           43.91
===  ===============================================  ============  ============  ===========

Two flow changes were estimated and not made: the tree builder's delay
buffers replaced by balancing at the top of each branch (about -0.25 mW in
every load, 43.1% with F1 and F2; the skew would have to be closed again),
and a lower insertion delay (about 44.97% alone, overlapping F1). The
random ``scan_in`` that the testbench drives in function mode costs
0.068 mW in every load. It is a property of the stimulus, not of the
design, and stays in the measurement.
