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
#
# The clock tree stage copies the hub's clock gates by band. eqcheck lets each
# copy's latch power up apart from its gate's, so that one band of a register
# group may load on the first edge and the next not, a state that the RTL
# lacks; it then finds no relation between the registers at all and ends
# without an answer (runs/equivalence_copies.rst). The RTL is therefore proved
# against the netlist with each copy folded onto its gate, and Yosys proves
# that every copy gives its gate's output (scripts/gate_copies.mk).
EQUIV_COPIES_DIR = $(EQUIV_DIR)/bfc_top_copies

equiv-top: $(EQUIV_TOP_NETLIST)
	$(call fold_gate_copies,$(abspath $<),$(EQUIV_COPIES_DIR))
	$(call equivalence_check,bfc_top,$(EQUIV_COPIES_DIR)/folded.v,$(EQUIV_TOP_HINTS),clk ring_clk,--blackbox bfc_bank --blackbox fakeram_256x128,--tie-input bfc_bank.scan_in)
	$(call gate_copies_proof,bfc_top,$(abspath $<),$(EQUIV_COPIES_DIR),bfc_bank,$(TOP_BANK_LIB))

# The copy case: one clock gate of 42 cells copied as the clock tree stage
# copies the hub's. The release job must end without an answer on the copy
# (exit 2), and the folded copy and the copy's proof must pass.
GATE_CASE_DIR = $(EQUIV_DIR)/gate_copy_case
GATE_CASE_SOURCES = rtl/bfc_clock_gate.sv tests/cases/clock_gate_copy/gate_copy_case.sv
GATE_CASE_LIBS = $(filter-out %fakeram_256x128.lib,$(EQUIV_LIBS))

# $(call gate_case_job,NAME,NETLIST,EXPECTED_EXIT)
define gate_case_job
	@mkdir -p $(GATE_CASE_DIR)/$(1)/in
	@cp $(GATE_CASE_DIR)/ref.v $(GATE_CASE_DIR)/ref.v.boxes $(GATE_CASE_DIR)/$(1)/in/
	$(PYTHON) tools/equivalence_job.py --top gate_copy_case --work $(GATE_CASE_DIR)/$(1) --netlist $(2) \
	  --hints $(GATE_CASE_DIR)/stages --clock clk --hold scan_en=0 $(addprefix --lib ,$(GATE_CASE_LIBS)) \
	  --threads $(EQUIV_THREADS) --wall 300
	@cd $(GATE_CASE_DIR)/$(1) && $(call equivalence,job.yaml) > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	  echo "gate copy case, $(1): exit $$status, $(3) expected"; test $$status -eq $(3)
endef

.PHONY: equiv-gate-copy-case
equiv-gate-copy-case:
	@rm -rf $(GATE_CASE_DIR)
	@mkdir -p $(GATE_CASE_DIR)
	gatesyn ref --top gate_copy_case $(addprefix --lib ,$(GATE_CASE_LIBS)) -o $(GATE_CASE_DIR)/ref.v \
	  $(GATE_CASE_SOURCES) > $(GATE_CASE_DIR)/ref.log 2>&1 || { tail -20 $(GATE_CASE_DIR)/ref.log; exit 1; }
	gatesyn --top gate_copy_case $(addprefix --lib ,$(GATE_CASE_LIBS)) --same-polarity --stages $(GATE_CASE_DIR)/stages \
	  -o $(GATE_CASE_DIR)/net.v $(GATE_CASE_SOURCES) > $(GATE_CASE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(GATE_CASE_DIR)/synth.log; exit 1; }
	$(PYTHON) tests/cases/clock_gate_copy/copy_gate.py $(GATE_CASE_DIR)/net.v $(GATE_CASE_DIR)/copy.v
	$(call gate_case_job,plain,$(GATE_CASE_DIR)/net.v,0)
	$(call gate_case_job,copy,$(GATE_CASE_DIR)/copy.v,2)
	$(call fold_gate_copies,$(GATE_CASE_DIR)/copy.v,$(GATE_CASE_DIR)/fold)
	$(call gate_case_job,folded,$(GATE_CASE_DIR)/fold/folded.v,0)
	$(call gate_copies_proof,gate_copy_case,$(GATE_CASE_DIR)/copy.v,$(GATE_CASE_DIR)/fold,,)
