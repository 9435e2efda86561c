# ----------------------------------------------------------------------
# checks.mk    Project checks beside sign-off
# ----------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
VARIANT       ?= base
RESULTS       ?= $(CURDIR)/build/flow/results/asap7/muscovite/$(VARIANT)
CHECKS        := $(CURDIR)/build/checks
CHECK_THREADS := 4

OPENROAD_RUN  := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
LIBERTY_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RC_FILE       := $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Standard cells of one corner, all three thresholds, with the SRAM views
corner_libs    = $(foreach group,AO OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz)) \
                 $(foreach vt,LVT RVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
                 $(foreach vt,LVT RVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                 $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram_256x64.lib

.PHONY: xprop check-gating check-vt report-clock check-power check-ir check-scan

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

# On the RTL, or on a gate-level netlist that XPROP_NETLIST names
XPROP_NETLIST ?=

xprop:
	XPROP_DIR=$(CHECKS)/xprop XPROP_NETLIST=$(XPROP_NETLIST) scripts/check_xprop.sh

# ----------------------------------------------------------------------
# Clock gating and thresholds
# ----------------------------------------------------------------------

NETLIST ?= $(RESULTS)/1_2_yosys.v

check-gating:
	python3 scripts/check_gating.py $(NETLIST)

VT_DB ?= $(RESULTS)/3_place.odb

check-vt:
	VT_DB=$(VT_DB) $(OPENROAD_RUN) scripts/check_vt.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

CLOCK_DB   ?= $(RESULTS)/4_cts.odb
CLOCK_SDC  ?= $(RESULTS)/4_cts.sdc
CLOCK_SPEF ?=

# Insertion delay and skew at both corners, reported without a limit.
# The target fails only when a corner cannot be timed.
report-clock:
	@mkdir -p $(CHECKS)/clock
	@status=0; \
	for corner in slow:SS fast:FF; do \
	    name=$${corner%%:*}; \
	    libs="$(call corner_libs,SS)"; \
	    [ $$name = fast ] && libs="$(call corner_libs,FF)"; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$name \
	        CLOCK_LIBS="$$libs" CLOCK_RC=$(RC_FILE) \
	        $(OPENROAD_RUN) scripts/report_clock.tcl > $(CHECKS)/clock/$$name.log 2>&1 || status=1; \
	    grep -E '^(database|flops|latency|FIGURE|FAIL|report_clock|Error)' $(CHECKS)/clock/$$name.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------

# The RTL, testbench and vectors must be those the netlist was built from,
# since the replay is held to the RTL's outputs. POWER_SOURCE names a tree
# laid out like this one when they differ from the checkout.
POWER_DB     ?= $(RESULTS)/3_place.odb
POWER_SDC    ?= $(basename $(POWER_DB)).sdc
POWER_SPEF   ?=
POWER_SOURCE ?= $(CURDIR)

check-power:
	python3 scripts/check_power.py --database $(POWER_DB) --sdc $(POWER_SDC) --source $(POWER_SOURCE) \
	    --threads $(CHECK_THREADS) --work $(CHECKS)/power $(if $(POWER_SPEF),--spef $(POWER_SPEF))

# The full-load activity is the one that check-power leaves for the same
# database. The level above is assumed to run M8 straps of each rail every
# 20 um. At the M7 strap width that takes under 3% of M8 a rail. The strap
# ends beyond the outer crossings lie up to 15.4 um (VDD, north end) and
# 12.9 um (VSS, south end) from a feed.
IR_DB       ?= $(POWER_DB)
IR_SDC      ?= $(basename $(IR_DB)).sdc
IR_SAIF     ?= $(CHECKS)/power/workload.saif
IR_M8_PITCH ?= 20.0

check-ir:
	@mkdir -p $(CHECKS)/ir
	@IR_DB=$(IR_DB) IR_SDC=$(IR_SDC) IR_SAIF=$(IR_SAIF) IR_SCOPE=power_replay/dut \
	    IR_LIBS="$(call corner_libs,TT)" IR_RC=$(RC_FILE) IR_WORK=$(CHECKS)/ir \
	    IR_M8_PITCH=$(IR_M8_PITCH) IR_SUPPLY=0.7 IR_MACRO_MW=2.0 \
	    $(OPENROAD_RUN) scripts/check_ir.tcl > $(CHECKS)/ir/ir.log 2>&1; \
	status=$$?; \
	grep -E '^(VDD|VSS|activity|database|FIGURE|PASS|FAIL|check_ir|Error)' $(CHECKS)/ir/ir.log; \
	exit $$status

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# The chain file must be the one written with the netlist's stitching
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt

check-scan:
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------

# Each check above run on a bad input built from the placed database,
# which it must fail (about 15 min, most of it check-power)
.PHONY: check-failures
check-failures:
	CHECK_INPUTS=$(RESULTS) tests/check_failures.sh

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The abstract and GDS against the final database and the interface
# document, then each corner's Liberty against an STA session of the final
# database with that corner's SPEF and the model SDC (about 5 min). An
# empty VIEWS_CORNERS leaves the Liberty unchecked, which fails the target.
VIEWS_DIR     ?= $(CURDIR)/build/views
VIEWS_DB      ?= $(RESULTS)/6_final.odb
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/muscovite
VIEWS_CORNERS ?= slow fast
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_THREADS := 2

VIEWS_RUN      = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_WORK=$(CHECKS)/views \
                 openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views.tcl

.PHONY: check-views
check-views:
	@mkdir -p $(CHECKS)/views
	@status=0; \
	VIEWS_STEP=layout VIEWS_INTERFACE=doc/interface.rst VIEWS_PYTHON=$(VIEWS_PYTHON) \
	    VIEWS_LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    $(VIEWS_RUN) > $(CHECKS)/views/layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE|Error|\[ERROR)' $(CHECKS)/views/layout.log || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	    libs="$(call corner_libs,SS)"; \
	    [ $$corner = fast ] && libs="$(call corner_libs,FF)"; \
	    rm -f $(CHECKS)/views/ports_$$corner.tsv; \
	    VIEWS_STEP=timing VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
	        $(VIEWS_RUN) > $(CHECKS)/views/timing_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|Error|\[ERROR)' $(CHECKS)/views/timing_$$corner.log; \
	done; \
	if [ -n "$(strip $(VIEWS_CORNERS))" ]; then \
	    python3 scripts/check_views_liberty.py --views $(VIEWS_DIR) --work $(CHECKS)/views \
	        --signoff $(VIEWS_SIGNOFF) --corners $(VIEWS_CORNERS) | tee $(CHECKS)/views/liberty.txt || status=1; \
	else \
	    echo "FAIL  e-arcs     not run, VIEWS_CORNERS is empty"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Power by cell group and unit
# ----------------------------------------------------------------------

# Takes the activity that check-power left for the same database, so
# check-power runs first. The three windows run side by side on one
# thread each.
BREAKDOWN_RUN ?= $(POWER_DB)
BREAKDOWN_RST ?= $(CHECKS)/power_breakdown/tables.rst

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS)/power_breakdown
	@status=0; pids=""; \
	for window in idle partial workload; do \
	    POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) \
	        POWER_SAIF=$(CHECKS)/power/$$window.saif POWER_SCOPE=power_replay/dut \
	        POWER_LIBS="$(call corner_libs,TT)" POWER_RC=$(RC_FILE) \
	        BREAKDOWN_CELLS=$(CHECKS)/power_breakdown/$$window.cells.tsv \
	        openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl \
	        > $(CHECKS)/power_breakdown/$$window.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for window in idle partial workload; do \
	    echo "$$window: $$(grep -E '^(FIGURE breakdown_total|PASS|FAIL)' $(CHECKS)/power_breakdown/$$window.log | tr '\n' ' ')"; \
	    grep -A2 '^FAIL' $(CHECKS)/power_breakdown/$$window.log; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	python3 scripts/power_units.py --run "$(BREAKDOWN_RUN)" --rst $(BREAKDOWN_RST) \
	    --window idle=$(CHECKS)/power_breakdown/idle.cells.tsv \
	    --window partial=$(CHECKS)/power_breakdown/partial.cells.tsv \
	    --window full=$(CHECKS)/power_breakdown/workload.cells.tsv
