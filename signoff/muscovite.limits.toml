# ----------------------------------------------------------------------
# muscovite.limits.toml    Specification limits of the Muscovite-CE block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 174000

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "dmrs_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Layers, power and IR drop
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64  = 2.0

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"
max    = 26208

[[goal]]
figure = "bench_start_latency"
max    = 16

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

# Die of 225.612 x 142.560 um (core 221.292 x 138.240 um, 1.6:1, 54% at start)
[[goal]]
figure = "die_area_um2"
max    = 32164
