# Measured figures of doc/bank_paths.rst, from a build's final databases and flat timing;
# the 1.45 GHz grade's go to doc/bank_paths_figures_1450.rst

BANK_PATHS_BUILD ?= $(BUILD)
BANK_PATHS_DIR ?= $(BUILD)/bank_paths
BANK_PATHS_COMMIT ?=

.PHONY: bank-paths bank-paths-wires

# The wire tables are measured again on every call, so that they always
# follow the databases of the build being read.
bank-paths-wires:
	@mkdir -p $(BANK_PATHS_DIR)
	BANK_PATHS_LEVEL=top BANK_PATHS_DB=$(BANK_PATHS_BUILD)/top/final.odb BANK_PATHS_OUT=$(BANK_PATHS_DIR)/wires_top.tsv \
	  $(call layout,scripts/bank_paths_wires.tcl,$(BANK_PATHS_DIR)/wires_top.log)
	BANK_PATHS_LEVEL=bank BANK_PATHS_DB=$(BANK_PATHS_BUILD)/bank/final.odb BANK_PATHS_OUT=$(BANK_PATHS_DIR)/wires_bank.tsv \
	  $(call layout,scripts/bank_paths_wires.tcl,$(BANK_PATHS_DIR)/wires_bank.log)

bank-paths: bank-paths-wires
	$(PYTHON) scripts/bank_paths_figures.py $(BANK_PATHS_BUILD) --wires $(BANK_PATHS_DIR) \
	  --output doc/bank_paths_figures$(GRADE_SUFFIX).rst $(if $(BANK_PATHS_COMMIT),--commit $(BANK_PATHS_COMMIT))
