# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis with clock gates and scan-ready flops
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# SYNTH_UNITS=1 keeps one module for each unit, to count cells by unit
set flatten [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1" ? "" : "-flatten"}]
synth {*}$flatten -run :fine {*}$::env(SYNTH_ARGS)

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print

# Flops keep their register names, which the equivalence proofs match on
renames -wire
opt -purge

# ----------------------------------------------------------------------
# Fine clock gates
# ----------------------------------------------------------------------

# Every register has a synchronous reset that wins over its enable, which
# clockgate cannot gate. Moving the enable outside the reset (enable or
# reset) keeps the function and lets the reset pass the gate.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_PP?_} 01 -cell {$_SDFFCE_PP?P_} 01
opt_merge
opt_clean

# The test enable is tied low here and joined to scan_en after the floorplan
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# ----------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)

# DFFHQx4 is in the don't-use list, so every flop maps to a DFFHQN with a
# scan twin of the same footprint class
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
