# ----------------------------------------------------------------------
# cts.mk    Clock tree and post-tree repair settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# SKIP_CTS_REPAIR_TIMING and POST_CTS_TCL are set with the placement
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Clustered by buffer load alone, the sparse trees of free and enable
# registers got leaves of up to 15 sinks over 80 um, and their clock pins
# reached 257 ps of slew at the typical corner (run r09). Leaves are held
# to 12 sinks within 20 um.
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 20

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired at both corners with 5 ps to spare. A margin of 20 ps
# put nearly every one of the 10,000 chain hops under repair.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Slew and load are repaired 20% inside the Liberty limits, since the
# estimates at global route read up to 80 ps under the extracted slew of
# the routed layout (401.8 ps against 320 at the slow corner, run r09)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
