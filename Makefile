# ----------------------------------------------------------------------
# Makefile    Tests and implementation flow of muscovite
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

.PHONY: test
test:
	tests/ci.sh

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
VARIANT    ?= base
WORK_HOME  := $(CURDIR)/build/flow
RESULTS    := $(WORK_HOME)/results/asap7/muscovite/$(VARIANT)
REPORTS    := $(WORK_HOME)/reports/asap7/muscovite/$(VARIANT)
LOGS       := $(WORK_HOME)/logs/asap7/muscovite/$(VARIANT)
STAMPS     := $(WORK_HOME)/stamps/$(VARIANT)

# Runs repeat exactly only at a fixed thread count
NUM_CORES  := 8

# The platform overwrites DONT_USE_CELLS from a design configuration, so
# it is given here. DFFHQx4 has no scan twin.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_ARGS   = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
              FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)') \
              $(if $(VERILOG_INCLUDE_DIRS),VERILOG_INCLUDE_DIRS='$(VERILOG_INCLUDE_DIRS)')
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# ----------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Its stamp is
# named by a hash of those inputs and of the hash of the stage before.
hash_of     = $(shell (echo '$(ORFS_ARGS)' $(1); cat $(2)) | sha256sum | cut -c1-16)

RTL_FILES  := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_DIRS   := $(if $(VERILOG_INCLUDE_DIRS),$(VERILOG_INCLUDE_DIRS),rtl)
SYNTH_IN   := design.json $(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_DIRS))) flow/config.mk flow/synth.mk flow/synth.tcl \
              constraints/muscovite_func.sdc
FLOOR_IN   := flow/floorplan.mk flow/floorplan.tcl flow/scan_replace.tcl flow/macro_place.tcl \
              flow/pin_place.tcl flow/pdn.tcl
GLOBAL_IN  := flow/place.mk flow/place_connect.tcl
PLACE_IN   := flow/place_repair.tcl
CHECK_IN   := flow/flow_check.tcl scripts/check_floorplan.tcl constraints/muscovite_shift.sdc

SYNTH_HASH  := $(call hash_of,,$(SYNTH_IN))
FLOOR_HASH  := $(call hash_of,$(SYNTH_HASH),$(FLOOR_IN))
GLOBAL_HASH := $(call hash_of,$(FLOOR_HASH),$(GLOBAL_IN))
PLACE_HASH  := $(call hash_of,$(GLOBAL_HASH),$(PLACE_IN))
CHECK_HASH  := $(call hash_of,$(PLACE_HASH),$(CHECK_IN))

# A stamp without its result does not count
$(if $(wildcard $(RESULTS)/1_synth.odb),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(RESULTS)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.*))
$(if $(wildcard $(RESULTS)/3_3_place_gp.odb),,$(shell rm -f $(STAMPS)/global.*))
$(if $(wildcard $(RESULTS)/3_place.odb),,$(shell rm -f $(STAMPS)/place.* $(STAMPS)/checks.*))

# ----------------------------------------------------------------------
# Memory views
# ----------------------------------------------------------------------

# The SRAM Liberty is typical only and serves both corners. OpenSTA keeps
# one library of a name, so the fast corner reads a renamed copy.
MEMORY_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FAST_VIEWS  := $(WORK_HOME)/views/fakeram_256x128_fast.lib $(WORK_HOME)/views/fakeram_256x64_fast.lib

$(WORK_HOME)/views/%_fast.lib: $(MEMORY_LIBS)/%.lib
	mkdir -p $(dir $@)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan global place
synth:     $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOOR_HASH)
global:    $(STAMPS)/global.$(GLOBAL_HASH)
place:     $(STAMPS)/checks.$(CHECK_HASH)

$(STAMPS)/synth.$(SYNTH_HASH): | $(FAST_VIEWS)
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@echo "$(SYNTH_IN)" > $@

$(STAMPS)/floorplan.$(FLOOR_HASH): $(STAMPS)/synth.$(SYNTH_HASH) | $(FAST_VIEWS)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/global.* $(STAMPS)/place.* $(STAMPS)/checks.*
	$(ORFS) do-floorplan
	@echo "$(FLOOR_IN)" > $@

# The flow check stops the stage as soon as global placement is done
$(STAMPS)/global.$(GLOBAL_HASH): $(STAMPS)/floorplan.$(FLOOR_HASH) | $(FAST_VIEWS)
	rm -f $(STAMPS)/global.* $(STAMPS)/place.* $(STAMPS)/checks.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory flow-check
	@echo "$(GLOBAL_IN)" > $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/global.$(GLOBAL_HASH) | $(FAST_VIEWS)
	rm -f $(STAMPS)/place.* $(STAMPS)/checks.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "$(PLACE_IN)" > $@

$(STAMPS)/checks.$(CHECK_HASH): $(STAMPS)/place.$(PLACE_HASH) | $(FAST_VIEWS)
	rm -f $(STAMPS)/checks.*
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory check-floorplan
	@echo "$(CHECK_IN)" > $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints as committed, macros and supplies on the global placement
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: flow-check
flow-check:
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_CHECK_MODE=func FLOW_CHECK_SDC=$(CURDIR)/constraints/muscovite_func.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_check.tcl RUN_LOG_NAME_STEM=3_3_flow_check_func
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_CHECK_MODE=shift FLOW_CHECK_SDC=$(CURDIR)/constraints/muscovite_shift.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_check.tcl RUN_LOG_NAME_STEM=3_3_flow_check_shift

# Placed design against the floorplan and scan targets
CHECK_DESIGN ?= $(RESULTS)/3_place.odb

.PHONY: check-floorplan
check-floorplan:
	CHECK_DESIGN=$(abspath $(CHECK_DESIGN)) CHECK_SIZE=$(REPORTS)/2_floorplan_size.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# Cells, thresholds and worst paths of the placement
.PHONY: place-report
place-report: place
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_FILE=$(REPORTS)/3_place_report.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# Constraints and taps of the placement before routing
.PHONY: signoff-early
signoff-early: place
	signoff run -j $(NUM_CORES) signoff/muscovite.toml --early $(RESULTS)/3_place.odb --out build/signoff_early
