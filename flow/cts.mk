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

# Hold is repaired at both corners with 20 ps to spare, which covers the
# difference between the flow's parasitics and the extracted ones
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
