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
