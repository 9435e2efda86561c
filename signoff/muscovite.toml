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
