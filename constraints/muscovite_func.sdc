# ----------------------------------------------------------------------
# muscovite_func.sdc    Function-mode constraints of muscovite
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF (ASAP7 Liberty units)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# DMRS input (clk_core)
# ----------------------------------------------------------------------

set dmrs_inputs  [get_ports {dmrs_valid dmrs_first dmrs_symbol[*] dmrs_i[*] dmrs_q[*]}]
set dmrs_outputs [get_ports dmrs_ready]
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 400 $dmrs_inputs
set_input_delay  {*}$core_outside -min 0   $dmrs_inputs
set_output_delay {*}$core_outside -max 400 $dmrs_outputs
set_output_delay {*}$core_outside -min 0   $dmrs_outputs

# ----------------------------------------------------------------------
# Coefficient output (clk_core)
# ----------------------------------------------------------------------

set coef_inputs  [get_ports {coef_start coef_symbol[*] coef_ready}]
set coef_outputs [get_ports {coef_valid coef_first coef_last coef_i[*] coef_q[*]}]

set_input_delay  {*}$core_outside -max 450 $coef_inputs
set_input_delay  {*}$core_outside -min 0   $coef_inputs
set_output_delay {*}$core_outside -max 450 $coef_outputs
set_output_delay {*}$core_outside -min 0   $coef_outputs

# ----------------------------------------------------------------------
# Register port (clk_reg)
# ----------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_outside [at_mean_arrival clk_reg]

set_input_delay  {*}$register_outside -max 2000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# scan_en is left free, not held low, so that the shift paths through the
# scan inputs of the flops are timed and repaired with the function paths.
# The chain ports and scan_en take the DMRS budget for that repair. No
# mode times a transition of scan_en (sign-off holds it at 0 in function
# mode and at 1 in shift mode), so no capture at speed is timed or claimed;
# scan is specified for shift at 100 MHz.
set chain_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
}
set scan_inputs  [get_ports [concat scan_en $chain_inputs]]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 400 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# Chain 0 starts on the clk_reg flops, so its scan input is timed against
# clk_reg. Against clk_core the port delay and the reference latency would
# fill the whole bound of the crossing to clk_reg. The port is therefore
# left out of the clk_core inputs above.
set_input_delay  {*}$register_outside -max 400 [get_ports {scan_in[0]}]
set_input_delay  {*}$register_outside -min 0   [get_ports {scan_in[0]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both reset pins are asynchronous, and each reaches only the first
# stage of its two-stage synchronizer. The delay of 0 only starts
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

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# clk_core and clk_reg are asynchronous in function mode. The register
# handshake passes a synchronized request and acknowledge, and the held
# address, data and readback are sampled only after the synchronizer has
# settled. Each direction is bounded to one clk_core period so that the
# held words settle well ahead of the two synchronizer stages.

# Request, address and write data into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Acknowledge and read data back to the register domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
