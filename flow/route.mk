# ----------------------------------------------------------------------
# route.mk    Global and detailed routing settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Placement parasitics miss the global routes' detours: the tree step met
# setup on them, and global routing then read -231.9 ps on 1,024 endpoints,
# mostly weak flops driving long nets. The stock repair at global route is
# therefore kept, although it takes a quarter of an hour here. Antennas
# are repaired too, although the kit has no rules.
export SKIP_INCREMENTAL_REPAIR      = 0
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_pre.tcl

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The violations left after the first passes are few and local; a run
# that is not clean after 30 iterations is stopped to be looked at
export DETAILED_ROUTE_END_ITERATION = 30
