# Clock gate copies of the top's netlist, folded for the equivalence check and
# proved equal to their gate. Included by the Makefile.

BUILD ?= build
PYTHON ?= python3

GATE_COPIES_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_COPIES_LIBERTY = $(foreach vt,L SL,$(addprefix $(GATE_COPIES_LIBERTY_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))

# $(call fold_gate_copies,NETLIST,DIR)
define fold_gate_copies
	@rm -rf $(2)
	@mkdir -p $(2)
	$(PYTHON) scripts/gate_copies.py $(1) -o $(2)/folded.v --list $(2)/copies.tsv
endef

# $(call gate_copies_proof,TOP,NETLIST,DIR,BOX_CELLS,BOX_LIBERTY)
# A netlist without copies is its own folded copy, and needs no proof.
define gate_copies_proof
	@if [ $$(wc -l < $(3)/copies.tsv) -le 1 ]; then \
	  cmp -s $(2) $(3)/folded.v || { echo "gate copies: none listed, yet the folded netlist differs"; exit 1; }; \
	  echo "gate copies: none, so the netlist was compared as it is"; \
	else \
	  $(PYTHON) scripts/cell_models.py $(3)/models.v --netlist $(2) $(addprefix --liberty ,$(GATE_COPIES_LIBERTY)) \
	    $(addprefix --skip ,$(4)) > $(3)/models.log 2>&1 || { cat $(3)/models.log; exit 1; }; \
	  COPIES_TOP=$(1) COPIES_BOXES="$(5)" COPIES_BOX_CELLS="$(4)" COPIES_MODELS=$(3)/models.v \
	  COPIES_NETLIST=$(2) COPIES_LIST=$(3)/copies.tsv \
	    yosys -q -l $(3)/proof.log -c scripts/gate_copies_proof.tcl > $(3)/proof.out 2>&1 \
	    || { tail -20 $(3)/proof.log; echo "gate copies: FAIL"; exit 1; }; \
	  grep -h '^gate copies:' $(3)/proof.out; \
	fi
endef
