# ----------------------------------------------------------------------
# eco.mk    Patched RTL and bench runs for abandoned occasions
# ----------------------------------------------------------------------

ECO_COPY    ?= $(CURDIR)/build/eco
ECO_THREADS := 4
ECO_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The normal bench runs with their options, then the abandoned-occasion
# runs; a comma stands for the space between a run's options
ECO_NORMAL  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_NEW     := abandoned_ready abandoned_idle abandoned_readout abandoned_last_word abandoned_pending
ECO_RUNS    := $(ECO_NORMAL) $(addprefix +test=,$(ECO_NEW))

.PHONY: eco-rtl eco-bench

# ----------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------

eco-rtl:
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	mkdir -p $(ECO_COPY)
	cp -rL rtl tb $(ECO_COPY)/
	patch -p1 -s -d $(ECO_COPY) < eco/abandoned_ready.patch
	patch -p1 -s -d $(ECO_COPY) < eco/abandoned_ready_tb.patch

# ----------------------------------------------------------------------
# Bench runs on the patched copies
# ----------------------------------------------------------------------

# The bench reads tests/cases from its working folder, so the runs start
# in the copy, where the committed cases are linked beside the new ones.
eco-bench: eco-rtl
	rm -rf $(ECO_COPY)/tests $(ECO_COPY)/bench
	mkdir -p $(ECO_COPY)/tests/cases $(ECO_COPY)/bench
	for folder in $(CURDIR)/tests/cases/*; do ln -s $$folder $(ECO_COPY)/tests/cases/; done
	python3 eco/make_cases.py --output $(ECO_COPY)/tests/cases > $(ECO_COPY)/bench/cases.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module muscovite_tb -o bench \
	    --Mdir $(ECO_COPY)/bench/obj -j $(ECO_THREADS) -I$(ECO_COPY)/rtl $(ECO_COPY)/tb/models/*.v \
	    $(addprefix $(ECO_COPY)/,$(ECO_SOURCES)) $(ECO_COPY)/tb/muscovite_tb.sv $(ECO_COPY)/tb/abandon_check.sv \
	    > $(ECO_COPY)/bench/build.log 2>&1
	cd $(ECO_COPY) && failed=0; \
	for run in $(ECO_RUNS); do \
	    options=$$(echo $$run | tr , ' '); \
	    name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	    bench/obj/bench $$options +period_ns=1 > bench/$$name.log 2>&1; \
	    if [ "$$(grep "^BENCH " bench/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q "BENCH FAIL" bench/$$name.log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name: $$(grep -m 1 -i "fail\|error\|expected" bench/$$name.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
