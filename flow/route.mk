# ----------------------------------------------------------------------
# route.mk    Global and detailed routing settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# The stock repair at global route stays on, with the hold margin of the
# tree stage. Antennas are repaired too, although the kit has no rules.
export SKIP_INCREMENTAL_REPAIR      = 0

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# A run that is not clean after 40 iterations is not converging, and is
# stopped to be looked at
export DETAILED_ROUTE_END_ITERATION = 40
