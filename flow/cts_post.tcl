# ----------------------------------------------------------------------
# cts_post.tcl    Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(MUSCOVITE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
