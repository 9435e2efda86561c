# ----------------------------------------------------------------------
# config_route.mk    ORFS configuration from the clock tree to GDS
# ----------------------------------------------------------------------

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
