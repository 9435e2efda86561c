# ----------------------------------------------------------------------
# place.mk    Placement and clock tree settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_connect.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_connect.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired there instead of in the stock step
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
