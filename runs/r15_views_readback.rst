..
   ----------------------------------------------------------------------
   r15_views_readback.rst    Hand-off views of r15 read back
   ----------------------------------------------------------------------

###############################################
r15: hand-off views read back as the top would
###############################################

1. What was run
===============

The views of r15 (written by its ``make signoff`` at commit ``112a912``)
were read back with the new ``make check-views`` target on r15's final
database, on 2 threads, in 3 min 55 s, with ``CHECKS`` set to a scratch
folder. The abstract and the GDS are held against the die of the final
database, the interface document (sections 1 and 2) and the specification
(section 11.3). Both Liberty files are read by the timer and compared with
an STA session of the final database for each corner, with only that
corner's libraries, its SPEF from the views and the model SDC from the
views. Sign-off's own reports keep only the worst path to each endpoint, so
the port arcs are taken from that session and sign-off's slack is shown
beside them.

2. Layout views
===============

Every layout item passes:

.. code-block:: text

   PASS  a-size     LEF 225.612 x 142.560, die 225.612 x 142.560, GDS 225.612 x 142.560 um (1/1000 um units)
   PASS  b-edges    every pin on its edge: north M5 32, south M5 88, west M4 80
   PASS  b-order    south, 88 pins west to east as the interface orders them
   PASS  c-obs      OBS on M1 to M7 over 0.000 0.000 223.452 142.560 um holds every GDS shape of those layers, open at the edge: east 2.160 um
   PASS  c-gds-top  no GDS shape on V7, M8, V8, M9, V9
   PASS  d-VDD      21 straps on M7, width 0.544, length 138.258, pitch 10.800 um (4.504 to 220.504)

The obstruction covers the occupied area, which ends at the east edge of the
core, so a strip 2.160 um wide along the east edge is open on M1 to M7 and
holds nothing in the GDS. The interface document gives edges and order but
no layer. The check takes M5 on the long edges and M4 on the short ones, as
the pins are placed.

3. Liberty against the block's timing
=====================================

Every timed port has its arc in both files, and ``scan_en``, held low in
function mode, has none. The table gives each arc as the Liberty holds it and
as the STA session reads it (setup and hold constraints against the clock
pin, clock to output at the 10 fF of the SDC), in ps. Each row is the port of
its group with the largest difference. The coefficient data outputs are
``coef_first``, ``coef_last``, ``coef_i`` and ``coef_q``, and the register
port inputs ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``.

============================================  =============  =======  =======  =======  =======  =======  =======
Ports                                         Arc            SS lib   SS STA   SS diff  FF lib   FF STA   FF diff
============================================  =============  =======  =======  =======  =======  =======  =======
``dmrs_valid``, ``dmrs_first``                setup          -209.8   -156.4   -53.4    -138.6   -110.1   -28.5
``dmrs_valid``, ``dmrs_first``                hold           449.0    502.3    -53.2    264.2    297.2    -33.0
``dmrs_symbol``, ``dmrs_i``, ``dmrs_q``       setup          -315.3   -271.3   -43.9    -206.5   -188.0   -18.5
``dmrs_symbol``, ``dmrs_i``, ``dmrs_q``       hold           328.0    422.6    -94.6    205.3    266.6    -61.3
``coef_start``, ``coef_symbol``               setup          -174.8   -206.9   +32.0    -139.0   -168.3   +29.3
``coef_start``, ``coef_symbol``               hold           245.5    360.5    -114.9   160.7    240.7    -79.9
``coef_ready``                                setup          -100.0   -156.4   +56.5    -78.5    -118.3   +39.8
``coef_ready``                                hold           265.8    409.9    -144.0   167.4    256.2    -88.9
register port inputs                          setup          57.3     75.8     -18.6    21.3     29.0     -7.7
register port inputs                          hold           59.9     76.6     -16.8    42.7     53.6     -10.9
``scan_in[1..15]``                            setup          -27.7    -165.6   +137.9   -47.3    -119.9   +72.6
``scan_in[1..15]``                            hold           331.5    416.0    -84.5    198.8    260.7    -61.9
``scan_in[0]``                                setup          18.7     43.1     -24.4    2.9      16.6     -13.8
``scan_in[0]``                                hold           26.6     21.6     +5.0     17.8     20.1     -2.3
``dmrs_ready``                                clock-out max  635.5    821.7    -186.1   363.3    474.3    -111.0
``dmrs_ready``                                clock-out min  629.1    718.5    -89.3    363.2    419.8    -56.5
``coef_valid``                                clock-out max  634.6    829.5    -194.9   344.6    461.3    -116.7
``coef_valid``                                clock-out min  619.1    700.5    -81.4    342.9    400.1    -57.2
coefficient data outputs                      clock-out max  538.2    729.7    -191.5   298.3    412.3    -114.0
coefficient data outputs                      clock-out min  533.8    626.9    -93.2    298.0    360.1    -62.1
``reg_ack``, ``reg_rdata``                    clock-out max  242.4    341.4    -98.9    129.3    180.6    -51.3
``reg_ack``, ``reg_rdata``                    clock-out min  228.0    247.3    -19.3    126.2    135.4    -9.2
``scan_out``                                  clock-out max  585.8    877.4    -291.6   325.8    503.1    -177.2
``scan_out``                                  clock-out min  448.8    649.0    -200.2   245.4    379.7    -134.3
``rst_core_n``                                setup          -433.2   41.5     n/a      -258.0   23.9     n/a
``rst_reg_n``                                 setup          -70.7    40.8     n/a      -43.4    23.1     n/a
============================================  =============  =======  =======  =======  =======  =======  =======

The clock-to-output arcs are up to 291.6 ps early at SS, which is optimistic
for setup at the receiving block. The hold constraints are up to 144.0 ps
short, which is optimistic for hold on the paths into the block. The reset
rows do not compare, because the SDC bounds each reset pin by
``set_max_delay -ignore_clock_latency`` (the STA column gives the delay and
setup time within that 500 ps bound) and the Liberty turns the bound into a
setup arc against the clock pin. The Liberty has one clock-to-output table,
made from the latest arrival, which the top also uses for hold.

4. Cause
========

The Liberty files were written from a timing without parasitics.
``flow/views.tcl`` reads the SDC, extracts and writes the SPEF, but never
reads the SPEF before ``write_timing_model``. Its logs read worst slack
+90.86 / -128.65 ps at SS and +339.77 / -84.07 ps at FF, against sign-off's
+9.4 / +23.1 ps and +273.3 / +2.6 ps. The check's timing step, run without
its ``read_spef``, reproduced in its pass without derates all 37 setup, hold
and latest clock-to-output rows of the slow Liberty within 0.1 ps, and the
Liberty's clock insertion exactly. With the SPEF the check reads:

.. code-block:: text

   clk_core  Liberty   310.9 /   527.8 ps, STA without derates   503.9 /   671.2 ps (min / max, rising)
   clk_reg   Liberty   110.2 /   123.3 ps, STA without derates   117.1 /   136.9 ps (min / max, rising)

The model also leaves out the SDC's derates (0.95 and 1.05, 0.90 and 1.10
on the SRAMs), which make 34.6 ps of the 189.2 ps on ``coef_first`` at SS.
The fix belongs to the views stage, which must read the SPEF it writes before
``write_timing_model``. This run did not change that stage, so the views must
be written again and read back.

The STA session's slack agrees with sign-off's on the outputs within 0.3 ps
at SS and 1.3 ps at FF, except ``dmrs_ready`` (6.1 ps at SS, 2.6 ps at FF),
and differs by up to 55.9 ps on the inputs (``dmrs_valid`` setup at SS). The
model SDC leaves out the ``set_driving_cell`` that sign-off applies to every
input, the clock pins included. At SS the timing step with the function SDC
in place of the model SDC read sign-off's slack within 0.1 ps on all 46 rows
whose sign-off path starts at the same port, ``dmrs_ready`` included.

5. Checks on bad inputs
=======================

Each item was run on damaged copies of the views with
``make check-views VIEWS_DIR=<copy> VIEWS_CORNERS=``. The empty corner list
skips the STA sessions and fails the Liberty item as not run. The Liberty
comparison was run on its own with ``python3 scripts/check_views_liberty.py``
on the port files of the run above.

=========================================  ====================================================================
Damage                                     Line
=========================================  ====================================================================
SIZE 225.6 instead of 225.612              ``FAIL a-size LEF 225.600 x 142.560, die 225.612 x 142.560, ...``
``dmrs_i[3]`` moved to the north edge      ``FAIL b-edges dmrs_i[3] on north, not south`` and ``FAIL b-order``
``dmrs_i[5]`` on M4                        ``FAIL b-layers dmrs_i[5] on M4, not M5``
``coef_i[0]`` and ``coef_i[1]`` swapped    ``FAIL b-order south, position 57: coef_i[1] where the interface
                                           puts coef_i[0]``
OBS on M3 cut back to x = 200 um           ``FAIL c-obs M3 GDS 0.036 0.043 222.174 142.253 outside OBS ...``
M8 shape in the LEF and the GDS            ``FAIL c-lef-top OBS on M8``, ``FAIL c-gds-top GDS shapes M8 1 on 80/0``
M9 shape on an unmapped datatype (GDS)     ``FAIL c-gds-top GDS shapes M9 1 on 90/7``
VSS straps on M6, one VDD strap moved      ``FAIL d-VSS 21 straps on M6 ...``, ``FAIL d-VDD ... pitch
                                           10.600/10.800 um``
setup arc of ``dmrs_valid`` removed        ``FAIL e-arcs slow: 1 port arcs missing from the Liberty``
fast Liberty cut off halfway               ``FAIL e-read ... muscovite_fast.lib: STA-0164``
=========================================  ====================================================================

6. SRAM views
=============

The five SRAMs (3 ``fakeram_256x128``, 2 ``fakeram_256x64``) are read with
their typical Liberty at both corners, in the view sessions and in sign-off.
No port path passes through an SRAM, and neither extreme of the clock
insertion is an SRAM clock pin, so the port arcs of both files do not rest on
the SRAM models. The block's internal paths through the SRAMs do, and their
margin comes only from the doubled SRAM derate of the function SDC.

7. Not checked
==============

The files hold function mode only, so ``scan_en`` has no arc and the shift
mode, which sign-off times at 10 ns, has no view. The Liberty tables were
read at 10 fF only, and their transitions, pin capacitances and the Verilog
view were not compared. The SPEFs of both corners equal sign-off's
extraction past their header lines, and they equal each other. Whether the
top's router accepts the open east strip was not tried.

8. Views written again with the extraction read back
====================================================

``flow/views.tcl`` now reads back the SPEF that it writes before it writes
the timing model. Both corners' views of r15 were written again with it
into a scratch folder (the GDS, chain file and SDC linked from the r15
views) and ``make check-views`` was run on them (3 min 52 s). Every layout
item passes as before, and every port keeps its arc. The arcs now follow
the block's own timing: the worst clock-to-output rows of the slow view
read as below (ps), against 634.6 and 585.8 ps in the views of r15.

.. code-block:: text

   port           clock    arc              Liberty   STA   difference
   coef_valid     clk_core clock-out max      811.7  829.5  -17.8
   scan_out x16   clk_core clock-out max      863.7  877.4  -13.6
   dmrs_valid     clk_core setup             -202.1 -156.4  -45.8
   dmrs_valid     clk_core hold               467.8  502.3  -34.5

What is left is mostly the SDC's 5% derate, which ``write_timing_model``
leaves out, so each arc is about 4% to 5% optimistic for the top (up to 46
ps at SS on the DMRS inputs), and the single clock-to-output table, made
from the latest arrival, which the top also reads for hold, where it is up
to 89 ps late and so optimistic. The top must keep that much hold margin on
paths from the block's outputs. The rebuilt views of the next signed-off run carry the
fix; r15's views in the build folder do not.

