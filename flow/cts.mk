# ----------------------------------------------------------------------
# cts.mk    Clock tree and post-tree repair settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# SKIP_CTS_REPAIR_TIMING and POST_CTS_TCL are set with the placement
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired at both corners with 5 ps to spare. A margin of 20 ps
# put nearly every one of the 10,000 chain hops under repair.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0
