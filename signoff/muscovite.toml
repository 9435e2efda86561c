# ----------------------------------------------------------------------
# muscovite.toml    Sign-off configuration of the muscovite block
# ----------------------------------------------------------------------

include = "signoff/muscovite.limits.toml"
design  = "design.json"

# The flow's build folder, as make's VARIANT names it
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/muscovite/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/muscovite/$variant/6_final.odb"
gds   = "build/flow/results/asap7/muscovite/$variant/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/muscovite_func.sdc", "constraints/muscovite_func_mode.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/muscovite_shift.sdc"]

# ----------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ----------------------------------------------------------------------

# Scan ports in function mode take the DMRS budget that the flow's
# constraints give them. No mode times a transition of scan_en, so no
# capture at speed is timed or claimed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# The tester's budget in shift, a fifth of the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["reg_port.request", "reg_bank.acknowledge"]
modes    = ["func"]
gated_by = ["register_reset_sync.reset_out"]
reason   = "four-phase request and acknowledge of the register port; the register port's synchronizer takes the register-domain reset, and the register bank's takes no reset, so that the four phases keep their order across a core reset"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.request_write", "reg_port.request_address", "reg_port.request_data", "reg_bank.acknowledge_data"]
modes  = ["func"]
reason = "held by the sender while its request or acknowledge is high, and captured on the synchronized edge of that handshake"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en is low in function mode"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "tap_tracker"
text   = [": begin correction_i =", ": reference ="]
reason = "entries of the generated window-correction and delay-reference tables, held to their generator by the model test; an entry is reached only when a slot's delay has that fraction, which takes tens of occasions of delay motion per entry"

[[coverage.exclude]]
module = "twiddle_rom"
text   = ["default : value"]
reason = "the table index runs from 0 to 256, so the default item of the nine-bit case is never taken"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "scan lockup latch between the clk_reg flops at the head of chain 0 and the clk_core flops after them"
