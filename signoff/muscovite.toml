# ----------------------------------------------------------------------
# muscovite.toml    Sign-off configuration of the muscovite block
# ----------------------------------------------------------------------

include = "signoff/muscovite.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/muscovite/base/1_synth.v"
odb   = "build/flow/results/asap7/muscovite/base/6_final.odb"
gds   = "build/flow/results/asap7/muscovite/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/muscovite_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/muscovite_shift.sdc"]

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
