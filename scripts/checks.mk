# Project checks beside sign-off: scan shift, four-state reset and the targets

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD)/checks

ifndef check_simulate
include tools/checks.mk
endif

CHECK_RTL ?= rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY = $(foreach vt,L SL,$(addprefix $(CHECK_LIBERTY_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))

SCAN_BANK_NETLIST ?= $(BUILD)/bank/final.v
SCAN_BANK_CHAINS ?= $(BUILD)/bank/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/top/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/stitch_chains.txt

.PHONY: scan-shift-bank scan-shift-top four-state check-targets check-grades hold-buffer-ends project-checks

project-checks: scan-shift-bank scan-shift-top four-state check-targets

# $(call scan_shift,LEVEL,WORK_DIR,NETLISTS,CHAINS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --level $(1) --work $(2) $(addprefix --netlist ,$(3)) --chains $(4) \
	  --sram-model tb/models/fakeram_256x128.sv --testbench tests/scan/scan_shift_tb.sv $(addprefix --liberty ,$(CHECK_LIBERTY))
	$(call check_simulate,$(2),scan_shift_tb)
	$(PYTHON) scripts/scan_shift.py judge --work $(2)
endef

scan-shift-bank:
	$(call scan_shift,bfc_bank,$(CHECKS_DIR)/scan_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_CHAINS))

# The top's netlist instantiates the bank, so the bank's netlist comes with it.
scan-shift-top:
	$(call scan_shift,bfc_top,$(CHECKS_DIR)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_TOP_CHAINS))

# RTL of bfc_top from an all-unknown start through both resets
four-state:
	@rm -rf $(CHECKS_DIR)/four_state
	@mkdir -p $(CHECKS_DIR)/four_state
	@printf '%s\n' $(abspath $(CHECK_RTL) $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tests/four_state/*.sv))) \
	  > $(CHECKS_DIR)/four_state/files.f
	$(call check_simulate,$(CHECKS_DIR)/four_state,four_state_tb)
	@grep '^FOUR STATE' $(CHECKS_DIR)/four_state/sim.log || tail -20 $(CHECKS_DIR)/four_state/sim.log
	@status=$$(cat $(CHECKS_DIR)/four_state/sim.status); \
	  last=$$(grep '^FOUR STATE' $(CHECKS_DIR)/four_state/sim.log | tail -n 1); \
	  if [ "$$status" != 0 ] || [ "$$last" != "FOUR STATE PASS" ]; then \
	    echo "four-state: FAIL (simulator exit $$status)"; exit 1; fi

check-targets:
	$(PYTHON) scripts/check_targets.py --build $(BUILD)

# The 1.45 GHz grade's configurations and design files against the 1.35 GHz grade's
check-grades:
	$(PYTHON) scripts/check_grade_configs.py

# Setup-critical ends (under 50 ps at SS) whose worst path carries hold buffers,
# in each level's final database; a report, not a pass or fail.
hold-buffer-ends:
	@mkdir -p $(CHECKS_DIR)
	HOLD_ENDS_LEVEL=bank HOLD_ENDS_OUT=$(CHECKS_DIR)/hold_buffer_ends_bank.txt \
	  $(call layout,scripts/hold_buffer_ends.tcl,$(CHECKS_DIR)/hold_buffer_ends_bank.log)
	HOLD_ENDS_LEVEL=top HOLD_ENDS_OUT=$(CHECKS_DIR)/hold_buffer_ends_top.txt BANK_LIB=$(TOP_BANK_LIB) \
	  BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) $(call layout,scripts/hold_buffer_ends.tcl,$(CHECKS_DIR)/hold_buffer_ends_top.log)
	@tail -qn1 $(CHECKS_DIR)/hold_buffer_ends_bank.txt $(CHECKS_DIR)/hold_buffer_ends_top.txt
