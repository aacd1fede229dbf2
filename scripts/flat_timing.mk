# Flat timing of the top with its eight banks, each mode at SS and FF

FLAT_THREADS ?= 3
FLAT_MODES := func shift
FLAT_DIR := $(BUILD)/flat

include tools/flat_timing.mk

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_MODES))

# $(call flat_timing_run,MODE)
# The inputs are the levels' final netlists and parasitics, which the script
# finds and checks itself, so that a missing one fails here instead of
# starting a back-end run.
define flat_timing_run
mkdir -p $(FLAT_DIR)/$(1) && { $(call flat_timing,$(1),$(FLAT_DIR)/$(1)); }; \
result=$$?; cat $(FLAT_DIR)/$(1)/summary.txt 2>/dev/null; \
if [ $$result -ne 0 ]; then tail -5 $(FLAT_DIR)/$(1)/flat_timing.log; fi; \
test $$result -eq 0
endef

# A failing mode still lets the next one report.
flat-timing:
	@status=0; for mode in $(FLAT_MODES); do \
	  { $(call flat_timing_run,$$mode); } || status=1; \
	done; exit $$status

$(addprefix flat-timing-,$(FLAT_MODES)): flat-timing-%:
	@$(call flat_timing_run,$*)
