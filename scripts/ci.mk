# Function checks, CI and the whole sign-off run, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
BANK_CHECK_CORES ?= 4
TOP_CHECK_CORES ?= 6
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_TABLE ?= runs/signoff_runs.csv

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
LAYOUT_CHECKS := placement,macros,grid,routing,constrained,exceptions,sdc,slack

.PHONY: lock function function-bank function-top layout-checks-bank layout-checks-top equiv-final-bank equiv-final-top \
  ci ci-steps signoff signoff-steps signoff-clean signoff-run-bank signoff-run-top

# $(call signoff_checks,CONFIG,CHECKS,CORES,OUT_DIR)
# The report is read even after a failed run, so that every check gets its line.
define signoff_checks
	@rm -rf $(4)
	$(SIGNOFF) run signoff/$(1).toml -j $(3) --only $(2) --out $(4); \
	  status=$$?; $(PYTHON) scripts/signoff_report.py judge $(4)/report.json --checks $(2) && test $$status -eq 0
endef

lock:
	$(SIGNOFF) lock

# both levels' function checks side by side
function:
	$(MAKE) -j 2 function-bank function-top

function-bank:
	$(call signoff_checks,$(BANK_CONFIG),$(FUNCTION_CHECKS),$(SIGNOFF_CORES),$(BUILD)/signoff-function/bfc_bank)

function-top:
	$(call signoff_checks,$(TOP_CONFIG),$(FUNCTION_CHECKS),$(SIGNOFF_CORES),$(BUILD)/signoff-function/bfc_top)

# Constraints, macros, supplies, routing and slack of each routed level. These
# targets and the two below build nothing: CI runs them beside another lane's
# make, and a second make walking the same content stamps would race on them.
layout-checks-bank:
	$(call signoff_checks,$(BANK_CONFIG),$(LAYOUT_CHECKS),$(BANK_CHECK_CORES),$(BUILD)/signoff-layout/bfc_bank)

layout-checks-top:
	$(call signoff_checks,$(TOP_CONFIG),$(LAYOUT_CHECKS),$(TOP_CHECK_CORES),$(BUILD)/signoff-layout/bfc_top)

# equivalence of the routed netlists as they are
equiv-final-bank:
	$(MAKE) -o $(BANK_LAYOUT)/final.v equiv-bank EQUIV_BANK_NETLIST=$(BANK_LAYOUT)/final.v

equiv-final-top:
	$(MAKE) -o $(TOP_LAYOUT)/final.v equiv-top EQUIV_TOP_NETLIST=$(TOP_LAYOUT)/final.v

# CI lanes for scripts/ci_steps.sh. The two levels' function checks run beside
# each other and beside the bank, each level's checks beside the next stage,
# the top's equivalence beside its layout checks, and a lane's steps in order.
CI_FUNCTION := lock check-grades function-top
CI_FUNCTION_BANK := function-bank
CI_BANK := place-bank check-floorplan-bank route-bank final-bank views-bank
CI_BANK_CHECKS := equiv-final-bank layout-checks-bank
CI_TOP := place-top check-floorplan-top route-top final-top
CI_TOP_EQUIV := equiv-final-top
CI_TOP_CHECKS := layout-checks-top
# The 1.45 GHz grade in its own build folder: the bank to its views (detailed
# routing included), the top to placement, and each level's placement judged
# by early sign-off.
CI_GRADE_1450 := grade-1450-place-bank grade-1450-early-bank grade-1450-views-bank grade-1450-place-top \
  grade-1450-early-top

# a step of the 1.45 GHz grade, e.g. grade-1450-place-bank
grade-1450-%:
	$(MAKE) GRADE=1450 $*

ci-steps:
	@echo function: $(CI_FUNCTION)
	@echo function-bank: $(CI_FUNCTION_BANK)
	@echo bank: $(CI_BANK)
	@echo bank-checks: $(CI_BANK_CHECKS)
	@echo top: $(CI_TOP)
	@echo top-equiv: $(CI_TOP_EQUIV)
	@echo top-checks: $(CI_TOP_CHECKS)
	@echo grade-1450: $(CI_GRADE_1450)

# The + runs the script under make -n too, which then lists each step's commands.
ci:
	+scripts/ci_steps.sh ci

# Whole sign-off: every level rebuilt to GDS, one whole run at a time (the
# top's needs the bank's), then the project's own checks. The pending row of
# flat timing is named flat_timing.
# The 1.45 GHz grade's steps carry its suffix in their keys (flat_timing_1450,
# for example), so that signoff/pending can name one grade's step.
grade_step = $(if $(GRADE_SUFFIX),$(1)$(GRADE_SUFFIX)=$(1),$(1))
SIGNOFF_BUILD := $(foreach step,signoff-clean final-bank views-bank final-top,$(call grade_step,$(step)))
SIGNOFF_LEVELS := $(foreach step,signoff-run-bank signoff-run-top,$(call grade_step,$(step)))
SIGNOFF_PROJECT := $(foreach step,equiv-final-bank equiv-final-top scan-shift-bank scan-shift-top four-state bench \
  check-targets,$(call grade_step,$(step))) flat_timing$(GRADE_SUFFIX)=flat-timing

signoff-steps:
	@echo build: $(SIGNOFF_BUILD)
	@echo levels: $(SIGNOFF_LEVELS)
	@echo project: $(SIGNOFF_PROJECT)

signoff:
	+scripts/ci_steps.sh signoff

# A run is recorded against a commit, so the checkout must hold no change.
signoff-clean:
	@changes=$$(git status --porcelain); if [ -n "$$changes" ]; then \
	  echo "$$changes"; echo "signoff: commit or remove these changes first"; exit 1; fi
	rm -rf $(BUILD)/synth $(BANK_LAYOUT) $(TOP_LAYOUT) $(BUILD)/stamps $(BUILD)/signoff $(BUILD)/equiv \
	  $(BUILD)/checks $(BUILD)/flat $(BUILD)/tb

# $(call signoff_whole,LEVEL,CONFIG)
# The report goes to the grade's build folder under the level's name, where
# the top's configuration, flat timing and the hand-off look for it.
define signoff_whole
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$(2).toml -j $(SIGNOFF_RUN_CORES) --record --out $(BUILD)/signoff/$(1); \
	  status=$$?; \
	  $(PYTHON) scripts/signoff_report.py row $(BUILD)/signoff/$(1)/report.json --table $(SIGNOFF_TABLE) \
	    --seconds $$(($$(date +%s) - start)); \
	  $(PYTHON) scripts/signoff_report.py judge $(BUILD)/signoff/$(1)/report.json && test $$status -eq 0
endef

signoff-run-bank:
	$(call signoff_whole,bfc_bank,$(BANK_CONFIG))

signoff-run-top:
	$(call signoff_whole,bfc_top,$(TOP_CONFIG))
