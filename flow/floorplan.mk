# ----------------------------------------------------------------------
# floorplan.mk    Floorplan settings of muscovite
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline and scan
# ----------------------------------------------------------------------

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan.tcl
# The frozen outline (specification section 11.1): core 221.292 x 138.240
# um, 1.601:1, and die 225.612 x 142.560 um. FLOORPLAN_UTILIZATION_MAX is
# the requirements' starting utilization, which the floorplan check holds
# the placed design's start to.
export FLOORPLAN_CORE_WIDTH     = 221.292
export FLOORPLAN_CORE_HEIGHT    = 138.240
export FLOORPLAN_MARGIN         = 2.16
export FLOORPLAN_UTILIZATION_MAX = 0.54

export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_replace.tcl

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macro_place.tcl
export TRANSFORM_MEMORIES      = fft_control.buffer0.* fft_control.buffer1.*
export PROFILE_MEMORY          = power_profile.profile.*
export HISTORY_MEMORIES        = tap_tracker.history_zero.* tap_tracker.history_one.*
export TRANSFORM_CHANNEL       = 27.0

# Rows stop 4 um short of the long SRAM edges, which leaves room for the
# escape of up to 267 M4 pins, and 2 um short of the short edges
export MACRO_HALO              = 2.0
export MACRO_ROWS_HALO_X       = 4.0
export MACRO_ROWS_HALO_Y       = $(MACRO_HALO)
export MACRO_SLIVER            = 5.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/pin_place.tcl
export PIN_PITCH_STREAM        = 0.48

# ----------------------------------------------------------------------
# Power grid and layers
# ----------------------------------------------------------------------

export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
