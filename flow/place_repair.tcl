# ----------------------------------------------------------------------
# place_repair.tcl    Setup repair ahead of legalization
# ----------------------------------------------------------------------

# Setup is repaired on the placed wires before legalization, so that the
# placement stage hands the tree a design near its target. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
