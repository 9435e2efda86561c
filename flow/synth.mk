# ----------------------------------------------------------------------
# synth.mk    Synthesis settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 750
# The sine and window tables are read-only and map to logic, the largest
# at 6,656 bits, so the guard against flop-built memories sits above them
export SYNTH_MEMORY_MAX_BITS  = 8192

export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS   = 4
