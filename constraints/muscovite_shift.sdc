# ----------------------------------------------------------------------
# muscovite_shift.sdc    Scan-shift constraints of muscovite
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF (ASAP7 Liberty units)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# One 100 MHz tester clock drives both clock pins, so the two clocks
# share a waveform and every path between them is timed as synchronous.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan_en is high throughout shift, which selects the scan inputs, holds
# every SRAM chip enable off and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Scan chains (clk_core)
# ----------------------------------------------------------------------

# The tester strobes the chain ports within a fifth of the shift period
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Function ports
# ----------------------------------------------------------------------

# The stream and register ports are held or ignored by the tester during
# shift. They keep the same fifth of the period, so that every port path
# stays timed.
set stream_inputs  [get_ports {dmrs_valid dmrs_first dmrs_symbol[*] dmrs_i[*] dmrs_q[*] coef_start coef_symbol[*] coef_ready}]
set stream_outputs [get_ports {dmrs_ready coef_valid coef_first coef_last coef_i[*] coef_q[*]}]

set_input_delay  {*}$core_outside -max 2000 $stream_inputs
set_input_delay  {*}$core_outside -min 0    $stream_inputs
set_output_delay {*}$core_outside -max 2000 $stream_outputs
set_output_delay {*}$core_outside -min 0    $stream_outputs

set register_outside [at_mean_arrival clk_reg]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_outside -max 2000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ----------------------------------------------------------------------
# Register port to core (clk_reg to clk_core)
# ----------------------------------------------------------------------

# In shift every register captures its scan input, so the register port's
# words and request reach clk_core D pins that are never selected. The
# tester's one clock gives both trees the same edge, and these pins would
# read the 500 ps between the trees' insertion delays as a hold miss. The
# shift simulation of every chain on the final netlist shows each flop
# taking SI. The chain's own hop from clk_reg stays timed.
set core_capture_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered -cells] \
                           -filter "lib_pin_name == D"]
# D pins of clk_core registers, not captured in shift
set_false_path -hold -from [get_clocks clk_reg] -to $core_capture_pins

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The reset pins stay asynchronous in shift, and each reaches only the
# first stage of its two-stage synchronizer. The delay of 0 only starts
# the path, and the bound keeps the synchronizer next to its pin.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# rst_core_n to its first synchronizer stage
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous pin
set_false_path -hold -from [get_ports rst_core_n]

set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# rst_reg_n to its first synchronizer stage
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_reg_n]
# No hold check on the asynchronous pin
set_false_path -hold -from [get_ports rst_reg_n]
