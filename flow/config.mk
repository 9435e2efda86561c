# ----------------------------------------------------------------------
# config.mk    ORFS design configuration of muscovite
# ----------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME          = muscovite
export DESIGN_NICKNAME      = muscovite
export PLATFORM             = asap7

# The RTL list is the one that sign-off reads
export VERILOG_FILES        ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE             = $(PROJECT_DIR)/constraints/muscovite_func.sdc
export MUSCOVITE_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------

# The first threshold named gives the flops and the clock buffers
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) \
                              $(WORK_HOME)/views/fakeram_256x128_fast.lib \
                              $(WORK_HOME)/views/fakeram_256x64_fast.lib

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The stock per-stage metrics take minutes at this size; the placement
# report covers what is needed
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
