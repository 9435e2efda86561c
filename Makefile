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
VIEWS      := $(CURDIR)/build/views

# Runs repeat exactly only at a fixed thread count. Detailed routing and
# the ECO round take 14, since a first routing pass on 8 took 73 minutes.
NUM_CORES   := 8
ROUTE_CORES := 14

# The platform overwrites DONT_USE_CELLS from a design configuration, so
# it is given here. DFFHQx4 has no scan twin. The platform bars every xp
# size. CELL_SIZES=small frees all of them but xp33, too weak to drive,
# which takes the start from 56.3% to 51.3% of the fixed core (run r22).
# The HB delay cells stay barred, since synthesis otherwise maps buffers
# to them.
CELL_SIZES ?= platform
DONT_USE_platform := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_small    := *x1p*_ASAP7* *xp33*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE          := $(DONT_USE_$(CELL_SIZES))

ORFS_ARGS   = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
              FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)') \
              $(if $(VERILOG_INCLUDE_DIRS),VERILOG_INCLUDE_DIRS='$(VERILOG_INCLUDE_DIRS)')
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

# From the clock tree on, the configuration adds the later stages' settings
ROUTE_CONFIG := $(CURDIR)/flow/config_route.mk
ORFS_LATE    = $(ORFS) DESIGN_CONFIG=$(ROUTE_CONFIG)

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
SCAN_IN    := flow/scan_stitch.tcl
PLACE_IN   := flow/place_repair.tcl
CHECK_IN   := flow/flow_check.tcl scripts/check_floorplan.tcl constraints/muscovite_shift.sdc
CTS_IN     := flow/config_route.mk flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_tree.tcl
GRT_IN     := flow/route.mk flow/grt_pre.tcl flow/grt_layers.tcl flow/clock_tree.tcl
ECO_IN     := flow/eco.tcl flow/grt_layers.tcl flow/clock_tree.tcl
ROUTE_IN   := flow/route.mk $(if $(filter small,$(CELL_SIZES)),flow/route_spread.tcl)
FIX_IN     := flow/route_fix.tcl
SWAP_IN    := flow/eco_extract.tcl flow/vt_swap.tcl flow/clock_slew_typical.tcl
FINAL_IN   := flow/config_route.mk
VIEWS_IN   := flow/views.tcl flow/layout_picture.py constraints/muscovite_func_mode.sdc constraints/muscovite_shift.sdc

# Clock pins over this slew (ps) at the typical corner get a faster driver
# in the swap stage, against the specification's 60 ps
CLOCK_SLEW_TARGET := 57.0

SYNTH_HASH  := $(call hash_of,,$(SYNTH_IN))
FLOOR_HASH  := $(call hash_of,$(SYNTH_HASH),$(FLOOR_IN))
GLOBAL_HASH := $(call hash_of,$(FLOOR_HASH),$(GLOBAL_IN))
SCAN_HASH   := $(call hash_of,$(GLOBAL_HASH),$(SCAN_IN))
PLACE_HASH  := $(call hash_of,$(SCAN_HASH),$(PLACE_IN))
CHECK_HASH  := $(call hash_of,$(PLACE_HASH),$(CHECK_IN))
CTS_HASH    := $(call hash_of,$(PLACE_HASH),$(CTS_IN))
GRT_HASH    := $(call hash_of,$(CTS_HASH),$(GRT_IN))
ECO_HASH    := $(call hash_of,$(GRT_HASH),$(ECO_IN))
ROUTE_HASH  := $(call hash_of,$(ECO_HASH) $(ROUTE_CORES),$(ROUTE_IN))
FIX_HASH    := $(call hash_of,$(ROUTE_HASH),$(FIX_IN))

# The fix stage runs only with the small cell set (see the route stage)
ROUTED_small    := fix.$(FIX_HASH)
ROUTED_platform := route.$(ROUTE_HASH)
ROUTED_HASH     := $(if $(filter small,$(CELL_SIZES)),$(FIX_HASH),$(ROUTE_HASH))
SWAP_HASH   := $(call hash_of,$(ROUTED_HASH) $(CLOCK_SLEW_TARGET),$(SWAP_IN))
FINAL_HASH  := $(call hash_of,$(SWAP_HASH),$(FINAL_IN))
VIEWS_HASH  := $(call hash_of,$(FINAL_HASH),$(VIEWS_IN))

# A stage voids its own stamps and those of the stages after it
LATER_synth     := floorplan global scan place checks cts grt eco route fix swap final views
LATER_floorplan := global scan place checks cts grt eco route fix swap final views
LATER_global    := scan place checks cts grt eco route fix swap final views
LATER_scan      := place checks cts grt eco route fix swap final views
LATER_place     := checks cts grt eco route fix swap final views
LATER_checks    :=
LATER_cts       := grt eco route fix swap final views
LATER_grt       := eco route fix swap final views
LATER_eco       := route fix swap final views
LATER_route     := fix swap final views
LATER_fix       := swap final views
LATER_swap      := final views
LATER_final     := views
LATER_views     :=
void_from       = rm -f $(foreach stage,$(1) $(LATER_$(1)),$(STAMPS)/$(stage).*)

# A stamp without its result does not count
$(if $(wildcard $(RESULTS)/1_synth.odb),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(RESULTS)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.*))
$(if $(wildcard $(RESULTS)/3_3_place_gp_unstitched.odb),,$(shell rm -f $(STAMPS)/global.*))
$(if $(wildcard $(RESULTS)/3_3_place_gp.odb),,$(shell rm -f $(STAMPS)/scan.*))
$(if $(wildcard $(RESULTS)/3_place.odb),,$(shell rm -f $(STAMPS)/place.* $(STAMPS)/checks.*))
$(if $(wildcard $(RESULTS)/4_cts.odb),,$(shell rm -f $(STAMPS)/cts.*))
$(if $(wildcard $(RESULTS)/5_1_grt_pre_eco.odb),,$(shell rm -f $(STAMPS)/grt.*))
$(if $(wildcard $(RESULTS)/5_1_grt.odb),,$(shell rm -f $(STAMPS)/eco.*))
$(if $(wildcard $(RESULTS)/5_3_fillcell.odb),,$(shell rm -f $(STAMPS)/route.*))
$(if $(wildcard $(RESULTS)/5_3_fillcell_route.odb),,$(shell rm -f $(STAMPS)/fix.*))
$(if $(wildcard $(RESULTS)/5_route.odb),,$(shell rm -f $(STAMPS)/swap.*))
$(if $(wildcard $(RESULTS)/6_final.gds),,$(shell rm -f $(STAMPS)/final.*))
$(if $(wildcard $(VIEWS)/muscovite.lef),,$(shell rm -f $(STAMPS)/views.*))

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

.PHONY: synth floorplan global scan place cts grt eco route fix swap final views
synth:     $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOOR_HASH)
global:    $(STAMPS)/global.$(GLOBAL_HASH)
scan:      $(STAMPS)/scan.$(SCAN_HASH)
place:     $(STAMPS)/checks.$(CHECK_HASH)
cts:       $(STAMPS)/cts.$(CTS_HASH)
grt:       $(STAMPS)/grt.$(GRT_HASH)
eco:       $(STAMPS)/eco.$(ECO_HASH)
route:     $(STAMPS)/route.$(ROUTE_HASH)
fix:       $(STAMPS)/fix.$(FIX_HASH)
swap:      $(STAMPS)/swap.$(SWAP_HASH)
final:     $(STAMPS)/final.$(FINAL_HASH)
views:     $(STAMPS)/views.$(VIEWS_HASH)

$(STAMPS)/synth.$(SYNTH_HASH): | $(FAST_VIEWS)
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@echo "$(SYNTH_IN)" > $@

$(STAMPS)/floorplan.$(FLOOR_HASH): $(STAMPS)/synth.$(SYNTH_HASH) | $(FAST_VIEWS)
	$(call void_from,floorplan)
	$(ORFS) do-floorplan
	@echo "$(FLOOR_IN)" > $@

# The flow check stops the stage as soon as global placement is done. The
# open-chain database is kept for the scan stage to start from. CI sets
# GLOBAL_CHECK=0, since it runs the same check on the stitched global
# placement right after, beside the early sign-off run.
GLOBAL_CHECK ?= 1

$(STAMPS)/global.$(GLOBAL_HASH): $(STAMPS)/floorplan.$(FLOOR_HASH) | $(FAST_VIEWS)
	$(call void_from,global)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(if $(filter 1,$(GLOBAL_CHECK)),$(MAKE) --no-print-directory flow-check)
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_3_place_gp_unstitched.odb
	@echo "$(GLOBAL_IN)" > $@

# Chains stitched on the global placement, written over 3_3_place_gp.odb
# for the stock resizing step, with the chain order beside it
$(STAMPS)/scan.$(SCAN_HASH): $(STAMPS)/global.$(GLOBAL_HASH) | $(FAST_VIEWS)
	$(call void_from,scan)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_stitch
	@echo "$(SCAN_IN)" > $@

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/scan.$(SCAN_HASH) | $(FAST_VIEWS)
	$(call void_from,place)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "$(PLACE_IN)" > $@

$(STAMPS)/checks.$(CHECK_HASH): $(STAMPS)/place.$(PLACE_HASH) | $(FAST_VIEWS)
	$(call void_from,checks)
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory check-floorplan
	@echo "$(CHECK_IN)" > $@

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH) | $(STAMPS)/checks.$(CHECK_HASH) $(FAST_VIEWS)
	$(call void_from,cts)
	$(ORFS_LATE) do-4_1_cts do-4_cts
	@echo "$(CTS_IN)" > $@

# Global routing is judged on its own before the detailed router starts.
# Its database is kept for the ECO round, which writes 5_1_grt.odb.
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH) | $(FAST_VIEWS)
	$(call void_from,grt)
	$(ORFS_LATE) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_pre_eco.odb
	@echo "$(GRT_IN)" > $@

# The ECO round repairs setup, port register arrivals, far clock pins,
# data slew and hold on the global routes (flow/eco.tcl), in two passes
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/grt.$(GRT_HASH) | $(FAST_VIEWS)
	$(call void_from,eco)
	ECO_PASS=1 ECO_INPUT=5_1_grt_pre_eco.odb ECO_OUTPUT=5_1_grt_eco1.odb \
	    $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_eco1
	ECO_PASS=2 ECO_INPUT=5_1_grt_eco1.odb ECO_OUTPUT=5_1_grt.odb \
	    $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_eco2
	@echo "$(ECO_IN)" > $@

# With the small cell set, abutting cells whose M1 pins stand too close
# for a via's landing are moved apart first (flow/route_spread.tcl)
ROUTE_PRE_small := PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_spread.tcl

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/eco.$(ECO_HASH) | $(FAST_VIEWS)
	$(call void_from,route)
	$(ROUTE_PRE_$(CELL_SIZES)) $(ORFS_LATE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route.sdc
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_3_fillcell_route.odb
	@echo "$(ROUTE_IN)" > $@

# With the small cell set, any M1 marker between two nets that the router
# leaves has its cells moved a site apart and their nets routed again
# (flow/route_fix.tcl), over 5_3_fillcell.odb. With none it places the
# fill again only.
$(STAMPS)/fix.$(FIX_HASH): $(STAMPS)/route.$(ROUTE_HASH) | $(FAST_VIEWS)
	$(call void_from,fix)
	FIX_INPUT=5_3_fillcell_route.odb FIX_OUTPUT=5_3_fillcell.odb FIX_MARKERS=$(REPORTS)/5_route_drc.rpt \
	    $(ORFS_LATE) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_3_route_fix
	@echo "$(FIX_IN)" > $@

# Threshold-voltage swaps mend what the route leaves, with no change of
# footprint or wire. The extraction comes from a session of its own, since
# extracting drops the router's patches from the database it reads.
# The typical corner's clock-pin slew is timed in sessions of its own,
# before the swaps to list the drivers and after them as a check.
typical_slew = SLEW_DB=$(RESULTS)/$(1) SLEW_SDC=$(RESULTS)/5_route.sdc SLEW_SPEF=$(RESULTS)/5_4_routed.spef \
               SLEW_LIBS="$(call corner_libs,TT)" SLEW_RC=$(RC_FILE) SLEW_TARGET=$(CLOCK_SLEW_TARGET) SLEW_LIMIT=60.0 \
               SLEW_LIST=$(RESULTS)/$(2) SLEW_STRICT=$(3) $(OPENROAD_RUN) flow/clock_slew_typical.tcl 2>&1 | tee $(LOGS)/$(4).log

$(STAMPS)/swap.$(SWAP_HASH): $(STAMPS)/$(ROUTED_$(CELL_SIZES)) | $(FAST_VIEWS)
	$(call void_from,swap)
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(call typical_slew,5_3_fillcell.odb,5_4_clock_typical.txt,0,5_4_clock_typical)
	SWAP_CLOCK_LIST=$(RESULTS)/5_4_clock_typical.txt \
	    $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_swap
	$(call typical_slew,5_route.odb,5_4_clock_typical_left.txt,1,5_4_clock_typical_check)
	@echo "$(SWAP_IN)" > $@

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/swap.$(SWAP_HASH) | $(FAST_VIEWS)
	$(call void_from,final)
	$(ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@echo "$(FINAL_IN)" > $@

# Each corner's timing view comes from a session with only that corner
# loaded, and from constraints without the input driver and output load
# (muscovite_model.sdc, written by flow/views.tcl), which the level above
# gives again. Arguments: build folder, its results, views folder.
define write_views
	mkdir -p $(3)
	cat constraints/muscovite_func.sdc constraints/muscovite_func_mode.sdc > $(3)/muscovite.sdc
	cp constraints/muscovite_shift.sdc $(3)/muscovite_shift.sdc
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(3) VIEW_SDC=$(3)/muscovite.sdc \
	        $(ORFS_LATE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	        RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(2)/6_final.gds $(3)/muscovite.gds
	cp $(2)/scan_chains.txt $(3)/muscovite_scan_chains.txt
	klayout -zz -rd gds=$(2)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    -rd picture=$(3)/muscovite_layout.png -r flow/layout_picture.py
endef

$(STAMPS)/views.$(VIEWS_HASH): $(STAMPS)/final.$(FINAL_HASH) | $(FAST_VIEWS)
	$(call void_from,views)
	$(call write_views,$(VARIANT),$(RESULTS),$(VIEWS))
	@echo "$(VIEWS_IN)" > $@

# ----------------------------------------------------------------------
# Trial route
# ----------------------------------------------------------------------

# A quick look at a whole layout: the global route of this folder gets one
# detailed-routing pass on 14 threads, fill, the final report and GDS, in a
# folder of its own (VARIANT_routed) and outside the stage stamps. Its
# layout keeps the first pass's routing violations and has no swaps.
TRIAL_RESULTS := $(WORK_HOME)/results/asap7/muscovite/$(VARIANT)_routed

.PHONY: trial-final
trial-final: $(TRIAL_RESULTS)/6_final.gds

$(TRIAL_RESULTS)/6_final.gds: $(STAMPS)/eco.$(ECO_HASH) | $(FAST_VIEWS)
	mkdir -p $(TRIAL_RESULTS)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/1_2_yosys.v $(TRIAL_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROUTE_CONFIG) WORK_HOME=$(WORK_HOME) \
	    FLOW_VARIANT=$(VARIANT)_routed NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(DONT_USE)' DETAILED_ROUTE_END_ITERATION=1 \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds

# The final stage on the stamped route without the swap stage, in a folder
# of its own (VARIANT_noeco), to judge the swaps by.
# Its timing misses are those of the routed database.
NOECO_RESULTS := $(WORK_HOME)/results/asap7/muscovite/$(VARIANT)_noeco

.PHONY: noeco-final noeco-signoff
noeco-final: $(NOECO_RESULTS)/6_final.gds

$(NOECO_RESULTS)/6_final.gds: $(STAMPS)/route.$(ROUTE_HASH) | $(FAST_VIEWS)
	mkdir -p $(NOECO_RESULTS)
	cp $(RESULTS)/5_3_fillcell.odb $(NOECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/1_2_yosys.v $(NOECO_RESULTS)/
	$(ORFS_LATE) FLOW_VARIANT=$(VARIANT)_noeco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

noeco-signoff: $(NOECO_RESULTS)/6_final.gds
	$(call write_views,$(VARIANT)_noeco,$(NOECO_RESULTS),$(VIEWS)_noeco)
	$(call run_signoff,$(VARIANT)_noeco,$(NOECO_RESULTS),$(VIEWS)_noeco,$(CURDIR)/build/signoff_noeco/muscovite)

# The final stage on the swap stage's database as it stands, in a folder of
# its own (VARIANT_swapped) and outside the stamps, for a sign-off run
# when the swap stage's own slew check has failed: sign-off then judges
# the clock-pin slew that the check found. Run r18 took this way, once
# its mend step did not converge.
SWAPPED_RESULTS := $(WORK_HOME)/results/asap7/muscovite/$(VARIANT)_swapped

.PHONY: swapped-final swapped-signoff
swapped-final: $(SWAPPED_RESULTS)/6_final.gds

$(SWAPPED_RESULTS)/6_final.gds: $(STAMPS)/route.$(ROUTE_HASH) | $(FAST_VIEWS)
	test -e $(RESULTS)/5_route.odb
	mkdir -p $(SWAPPED_RESULTS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/scan_chains.txt $(RESULTS)/1_2_yosys.v $(SWAPPED_RESULTS)/
	$(ORFS_LATE) FLOW_VARIANT=$(VARIANT)_swapped do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

swapped-signoff: $(SWAPPED_RESULTS)/6_final.gds
	$(call write_views,$(VARIANT)_swapped,$(SWAPPED_RESULTS),$(VIEWS)_swapped)
	$(call run_signoff,$(VARIANT)_swapped,$(SWAPPED_RESULTS),$(VIEWS)_swapped,$(CURDIR)/build/signoff_swapped/muscovite)

# Cells at synthesis by unit, from a synthesis that keeps each unit's
# module, in a folder of its own (VARIANT_units). The flat synthesis of
# the stages optimizes across units, so its total is a little lower.
.PHONY: synth-units
synth-units:
	SYNTH_UNITS=1 $(ORFS) FLOW_VARIANT=$(VARIANT)_units do-yosys-canonicalize do-yosys
	python3 scripts/unit_cells.py $(WORK_HOME)/reports/asap7/muscovite/$(VARIANT)_units/synth_stat.txt

# The final report's picture of a layout, scaled for the documents:
# make layout-figure FIGURE_FOLDER=lanes4_routed FIGURE_RUN=r09
FIGURE_FOLDER ?= $(VARIANT)
FIGURE_RUN    ?= latest

.PHONY: layout-figure
layout-figure:
	convert $(WORK_HOME)/reports/asap7/muscovite/$(FIGURE_FOLDER)/final_all.webp.png -resize 1200x -colors 64 \
	    doc/figures/layout_$(FIGURE_RUN).png
	convert doc/figures/layout_$(FIGURE_RUN).png -resize 640x -colors 64 doc/figures/layout_$(FIGURE_RUN)_small.png

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The project's own checks run beside sign-off, whatever its verdict, and
# either failing fails the target. They start first, in the background,
# with their log and exit status in files; the verdicts wait in files, so
# that no line that calls make also calls signoff (make -n runs such
# lines). Side by side they save about half an hour of the 72 minutes
# that sign-off (40) and the checks (32) took one after the other (r15):
# give sign-off the cores that the checks' 4 threads leave.
SIGNOFF_CHECKS ?= xprop check-gating check-vt report-clock check-power check-ir check-scan

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
# Arguments: build folder, its results, views folder, sign-off output.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)

define run_signoff
	mkdir -p $(dir $(4))
	rm -f $(4).failed $(4).checks_status $(4).checks.log
	$(if $(SIGNOFF_CHECKS),($(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) NETLIST=$(3)/muscovite.v \
	    VT_DB=$(2)/6_final.odb CLOCK_DB=$(2)/6_final.odb CLOCK_SDC=$(2)/6_final.sdc \
	    CLOCK_SPEF=$(3)/muscovite_slow.spef POWER_DB=$(2)/6_final.odb POWER_SDC=$(2)/6_final.sdc \
	    POWER_SPEF=$(3)/muscovite_slow.spef SCAN_NETLIST=$(3)/muscovite.v XPROP_NETLIST=$(3)/muscovite.v \
	    SCAN_CHAINS=$(3)/muscovite_scan_chains.txt CHECKS=$(dir $(4))checks > $(4).checks.log 2>&1; \
	    echo $$? > $(4).checks_status) &,echo 0 > $(4).checks_status)
	signoff run -j $(SIGNOFF_CORES) signoff/muscovite.toml -D variant=$(1) $(SIGNOFF_FLAGS) --out $(4) || touch $(4).failed
	while [ ! -e $(4).checks_status ]; do sleep 10; done; \
	    if [ -e $(4).checks.log ]; then cat $(4).checks.log; fi; \
	    test "$$(cat $(4).checks_status)" = 0
	test ! -e $(4).failed
endef

.PHONY: signoff
signoff: views
	$(call run_signoff,$(VARIANT),$(RESULTS),$(VIEWS),$(CURDIR)/build/signoff/muscovite)

# The same on the trial route's layout
.PHONY: trial-signoff
trial-signoff: $(TRIAL_RESULTS)/6_final.gds
	$(call write_views,$(VARIANT)_routed,$(TRIAL_RESULTS),$(VIEWS)_routed)
	$(call run_signoff,$(VARIANT)_routed,$(TRIAL_RESULTS),$(VIEWS)_routed,$(CURDIR)/build/signoff_routed/muscovite)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints as committed, macros and supplies on the global placement
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: flow-check
# The two modes are checked side by side, one thread each, and the target
# fails if either does
flow-check:
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_CHECK_MODE=func FLOW_CHECK_SDC=$(CURDIR)/constraints/muscovite_func.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_check.tcl RUN_LOG_NAME_STEM=3_3_flow_check_func & func=$$!; \
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_CHECK_MODE=shift FLOW_CHECK_SDC=$(CURDIR)/constraints/muscovite_shift.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_check.tcl RUN_LOG_NAME_STEM=3_3_flow_check_shift; shift=$$?; \
	wait $$func && test $$shift -eq 0

# Placed design against the floorplan and scan targets. On a global
# placement, CHECK_PLAN names the stitcher's plan for its chains.
CHECK_DESIGN ?= $(RESULTS)/3_place.odb
CHECK_PLAN   ?=
# The open items, whose rows list the misses that the check prints as MISS
CHECK_PENDING ?= signoff/pending

.PHONY: check-floorplan
check-floorplan:
	CHECK_DESIGN=$(abspath $(CHECK_DESIGN)) CHECK_SIZE=$(REPORTS)/2_floorplan_size.rpt \
	    CHECK_PLAN=$(if $(CHECK_PLAN),$(abspath $(CHECK_PLAN))) CHECK_PENDING=$(abspath $(CHECK_PENDING)) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# The chains that the stitcher would build on the global placement,
# written to scan_plan.txt with no database changed
.PHONY: scan-plan
scan-plan:
	SCAN_PLAN_ONLY=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_plan

# Cells, thresholds and worst paths of the placement
.PHONY: place-report
place-report: place
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_FILE=$(REPORTS)/3_place_report.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# Cells and slack by corner of a stage after the tree: cts, grt or final
REPORT_STAGE   ?= grt
STAGE_DB_cts   := 4_cts.odb
STAGE_DB_grt   := 5_1_grt.odb
STAGE_DB_final := 6_final.odb
STAGE_RC_cts   := placement
STAGE_RC_grt   := global_routing
STAGE_RC_final := extracted

.PHONY: stage-report
stage-report:
	REPORT_DB=$(RESULTS)/$(STAGE_DB_$(REPORT_STAGE)) REPORT_PARASITICS=$(STAGE_RC_$(REPORT_STAGE)) \
	    REPORT_FILE=$(REPORTS)/$(REPORT_STAGE)_stage_report.rpt \
	    $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_stage_report

# Constraints and taps of the placement before routing. CI reads the
# stitched global placement instead (EARLY_STAGE=scan).
EARLY_STAGE    ?= place
EARLY_DB_place := 3_place.odb
EARLY_DB_scan  := 3_3_place_gp.odb
EARLY_OUT      ?= build/signoff_early

.PHONY: signoff-early
signoff-early: $(EARLY_STAGE)
	signoff run -j $(SIGNOFF_CORES) signoff/muscovite.toml -D variant=$(VARIANT) \
	    --early $(RESULTS)/$(EARLY_DB_$(EARLY_STAGE)) --out $(EARLY_OUT)

# ----------------------------------------------------------------------
# Project checks beside sign-off
# ----------------------------------------------------------------------

include flow/checks.mk

# ----------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------

# Placed cells coloured by unit, for the documents, with the table of
# instances kept in the build folder: make unit-picture UNIT_RUN=r15
UNIT_DB     ?= $(RESULTS)/6_final.odb
UNIT_RUN    ?= latest
UNIT_FOLDER ?= $(CURDIR)/build/units
UNIT_FIGURE ?= doc/figures/units_$(UNIT_RUN).png

.PHONY: unit-picture
unit-picture:
	mkdir -p $(UNIT_FOLDER)
	UNIT_DB=$(abspath $(UNIT_DB)) UNIT_TABLE=$(UNIT_FOLDER)/units_$(UNIT_RUN).tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/unit_placement.tcl
	python3 scripts/unit_picture.py $(UNIT_FOLDER)/units_$(UNIT_RUN).tsv $(UNIT_FIGURE) --run $(UNIT_RUN)
include formal/formal.mk
