# ----------------------------------------------------------------------
# formal.mk    Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------

# The .sby files name this folder, so it is fixed, and make runs from the
# checkout's root
FORMAL       := build/formal
FORMAL_LIMIT := 3600

DETECTOR_SOURCES := rtl/tap_detector.v
LOADER_SOURCES   := formal/models.v rtl/clock_gate.v rtl/dmrs_loader.v
TRACKER_SOURCES  := formal/models.v rtl/clock_gate.v rtl/sram_256x64.v rtl/twiddle_rom.v \
                    rtl/tracker_arithmetic.v rtl/tap_tracker.v

# One proof: sby on one thread, its log beside its folder, and a verdict
# line. Only PASS passes, so FAIL, UNKNOWN, ERROR and a time-out fail.
formal_run = ( timeout $(FORMAL_LIMIT) sby -j 1 -f -d $(FORMAL)/$(1)/$(2) formal/mutant_$(1).sby $(2) \
                   > $(FORMAL)/$(1)/$(2).log 2>&1; \
               code=$$?; \
               verdict=$$(cut -d ' ' -f 1 $(FORMAL)/$(1)/$(2)/status 2>/dev/null); \
               grep -h 'summary: \|DONE' $(FORMAL)/$(1)/$(2).log; \
               echo "$${verdict:-ERROR}  mutant $(1) $(2) (sby exit $$code)"; \
               test $$code -eq 0 -a "$$verdict" = PASS )

.PHONY: mutant-proofs mutant-proofs-bad formal-sources

# ----------------------------------------------------------------------
# Mutants and state-matching assertions
# ----------------------------------------------------------------------

formal-sources:
	mkdir -p $(FORMAL)/100 $(FORMAL)/105 $(FORMAL)/26
	python3 formal/mutate.py 100 $(FORMAL)/100/mutant/dmrs_loader_mutant.v
	python3 formal/mutate.py 100_bad $(FORMAL)/100/bad_mutant/dmrs_loader_mutant.v
	python3 formal/mutate.py 105 $(FORMAL)/105/mutant/tap_detector_mutant.v
	python3 formal/mutate.py 105_bad $(FORMAL)/105/bad_mutant/tap_detector_mutant.v
	python3 formal/mutate.py 26 $(FORMAL)/26/mutant/tap_tracker_mutant.v
	python3 formal/mutate.py 26_bad $(FORMAL)/26/bad_mutant/tap_tracker_mutant.v
	python3 formal/correspond.py --top dmrs_loader --output $(FORMAL)/100/state.svh $(LOADER_SOURCES)
	python3 formal/correspond.py --top tap_detector --output $(FORMAL)/105/state.svh $(DETECTOR_SOURCES)
	python3 formal/correspond.py --top tap_tracker --include rtl --skip measured_i \
	    --output $(FORMAL)/26/state.svh $(TRACKER_SOURCES)

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

mutant-proofs: formal-sources
	@status=0; \
	$(call formal_run,100,prove) || status=1; \
	$(call formal_run,105,prove) || status=1; \
	$(call formal_run,26,prove) || status=1; \
	exit $$status

# The same proofs on non-equivalent mutants, so this target must fail
mutant-proofs-bad: formal-sources
	@status=0; \
	$(call formal_run,100,bad) || status=1; \
	$(call formal_run,105,bad) || status=1; \
	$(call formal_run,26,bad) || status=1; \
	exit $$status
