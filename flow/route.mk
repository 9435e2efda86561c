# ----------------------------------------------------------------------
# route.mk    Global and detailed routing settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Timing is repaired after the tree on placement parasitics and again in
# the ECO round on extracted ones, so the stock repair at global route,
# which takes a quarter of an hour here, is left out. Antennas are still
# repaired, although the kit has no rules.
export SKIP_INCREMENTAL_REPAIR      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_pre.tcl

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The violations left after the first passes are few and local; a run
# that is not clean after 30 iterations is stopped to be looked at
export DETAILED_ROUTE_END_ITERATION = 30
