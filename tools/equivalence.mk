# Equivalence of each level's last netlist with its RTL, included by the Makefile.

BUILD ?= build
PYTHON ?= python3
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build is one
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv

EQUIV_SOURCES ?= rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

EQUIV_PLATFORM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,L SL,$(addprefix $(EQUIV_PLATFORM)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(EQUIV_PLATFORM)/fakeram_256x128.lib

# Netlists in flow order; the last one that exists is compared, and the
# synthesized one is built when none does.
EQUIV_BANK_ORDER = $(BUILD)/synth/bfc_bank/bfc_bank.v $(BUILD)/bank/place.v $(BUILD)/bank/final.v
EQUIV_TOP_ORDER = $(BUILD)/synth/bfc_top/bfc_top.v $(BUILD)/top/place.v $(BUILD)/top/final.v
EQUIV_BANK_NETLIST ?= $(lastword $(firstword $(EQUIV_BANK_ORDER)) $(wildcard $(EQUIV_BANK_ORDER)))
EQUIV_TOP_NETLIST ?= $(lastword $(firstword $(EQUIV_TOP_ORDER)) $(wildcard $(EQUIV_TOP_ORDER)))
EQUIV_BANK_HINTS ?= $(BUILD)/synth/bfc_bank/stages
EQUIV_TOP_HINTS ?= $(BUILD)/synth/bfc_top/stages

# $(call equivalence_check,LEVEL,NETLIST,HINTS,CLOCKS,REFERENCE_OPTIONS,CANDIDATE_OPTIONS)
define equivalence_check
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top $(1) $(5) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v \
	  $(EQUIV_SOURCES) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	$(PYTHON) tools/equivalence_job.py --top $(1) --work $(EQUIV_DIR)/$(1) --netlist $(2) --hints $(3) \
	  --findings $(EQUIV_DIR)/$(1)/findings.txt $(addprefix --clock ,$(4)) --hold scan_en=0 --remove-port scan_out \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(6)
	cd $(EQUIV_DIR)/$(1) && $(call equivalence,job.yaml) > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" $(EQUIV_DIR)/$(1)/eqcheck.out || tail -20 $(EQUIV_DIR)/$(1)/eqcheck.out; \
	  echo "equivalence $(1): exit $$status"; test $$status -eq 0
endef

.PHONY: equiv-bank equiv-top

equiv-bank: $(EQUIV_BANK_NETLIST)
	$(call equivalence_check,bfc_bank,$(abspath $<),$(EQUIV_BANK_HINTS),clk,--blackbox fakeram_256x128)

# The top's chains enter each bank at its scan_in, which the RTL ties low. The
# copy of the netlist ties those pins low too, because they only matter with
# scan_en high, and the banks would otherwise differ at their pins.
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equivalence_check,bfc_top,$(abspath $<),$(EQUIV_TOP_HINTS),clk ring_clk,--blackbox bfc_bank --blackbox fakeram_256x128,--tie-input bfc_bank.scan_in)
