# Hand-off views of both levels from the signed-off databases. Included by the Makefile.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := bfc_bank bfc_top
HANDOFF_LIB_CORNERS := SS FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOLERANCE_PS ?= 1.0

layout_dir_bfc_bank := $(BANK_LAYOUT)
layout_dir_bfc_top := $(TOP_LAYOUT)
# A level's sign-off run, by default its whole run; HANDOFF_SIGNOFF_LEVEL names
# another run of the same build (its release run, for example).
signoff_dir = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
signoff_report = $(call signoff_dir,$(1))/report.json
HANDOFF_PHYSICAL := flow/common.tcl $(filter %.lef,$(BANK_GDS_SOURCES)) $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_BANK_LIB_SS := $(TOP_BANK_LIB)
HANDOFF_BANK_LIB_TT := $(BANK_LAYOUT)/views/bfc_bank_TT.lib
HANDOFF_BANK_LIB_FF := $(TOP_BANK_FAST_LIB)
effective_sdc = $(call signoff_dir,$(1))/timing/$(2)/$(3)/effective.sdc
# sign-off's copies of the kit's register views, with the clock gate mended
timer_views = $(call signoff_dir,$(1))/liberty
mended_views = $(foreach vt,L SL,$(call timer_views,$(1))$(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

handoff_gds = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds)
handoff_lef = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef)
handoff_lib = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_LIB_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib))
handoff_verilog = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level)_pg.v)
handoff_spef = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
handoff_sdc = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))
handoff_checks = $(HANDOFF_DIR)/checks/gds_cells.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(HANDOFF_DIR)/checks/sdc_$(level)_$(mode)_$(corner).txt)))
HANDOFF_VIEWS = $(handoff_gds) $(handoff_lef) $(handoff_lib) $(handoff_verilog) $(handoff_spef) $(handoff_sdc)

.PHONY: handoff handoff-views handoff-checks handoff-manifest

# A failed check still lets the other checks and the manifest run, and fails the target.
handoff: handoff-views
	@status=0; $(MAKE) -k handoff-checks || status=1; $(MAKE) handoff-manifest || status=1; exit $$status
handoff-views: $(HANDOFF_VIEWS)
handoff-checks: $(handoff_checks)

# copied views
# $(call handoff_copy,NAME,SOURCE,TARGET)
define handoff_copy
$(eval $(call content_stamp,handoff-$(1),$(2)))
$(3): $(BUILD)/stamps/handoff-$(1).sha256
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,gds-$(level),$(layout_dir_$(level))/final.gds,$(HANDOFF_DIR)/gds/$(level).gds)))
$(eval $(call handoff_copy,lef-bfc_bank,$(TOP_BANK_LEF),$(HANDOFF_DIR)/lef/bfc_bank.lef))
$(foreach corner,$(HANDOFF_LIB_CORNERS),$(eval $(call handoff_copy,lib-bfc_bank-$(corner),$(HANDOFF_BANK_LIB_$(corner)),$(HANDOFF_DIR)/lib/bfc_bank_$(corner).lib)))

# netlists
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call content_stamp,handoff-verilog-$(level),flow/handoff/netlist.tcl flow/common.tcl $(layout_dir_$(level))/final.odb)))

define handoff_netlist
$(HANDOFF_DIR)/verilog/$(1).v $(HANDOFF_DIR)/verilog/$(1)_pg.v &: $(BUILD)/stamps/handoff-verilog-$(1).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$(layout_dir_$(1))/final.odb HANDOFF_OUT=$(HANDOFF_DIR)/verilog/$(1) \
	  $$(call layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_$(1).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# top abstract
$(eval $(call content_stamp,handoff-lef-bfc_top,flow/handoff/abstract.tcl flow/common.tcl $(TOP_LAYOUT)/final.odb))

$(HANDOFF_DIR)/lef/bfc_top.lef: $(BUILD)/stamps/handoff-lef-bfc_top.sha256
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(TOP_LAYOUT)/final.odb HANDOFF_OUT=$@ $(call layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract_bfc_top.log)

# Parasitics, one session a corner. The layout tool's own extraction gave the
# bank's worst setup slack 4.9 ps from sign-off's, so openroad extracts here as
# sign-off does, from the DEF.
# $(call handoff_parasitics,LEVEL,CORNER)
define handoff_parasitics
$(eval $(call content_stamp,handoff-spef-$(1)-$(2),flow/handoff/spef.tcl $(HANDOFF_PHYSICAL) $(TOP_BANK_LEF) $(layout_dir_$(1))/final.def,$(2)))
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(BUILD)/stamps/handoff-spef-$(1)-$(2).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DEF=$(layout_dir_$(1))/final.def BANK_LEF=$(TOP_BANK_LEF) \
	  HANDOFF_OUT=$$@ LAYOUT_THREADS=$(LAYOUT_THREADS) openroad -no_splash -no_init -exit flow/handoff/spef.tcl \
	  > $(HANDOFF_WORK)/spef_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef_$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))

# top timing views, one session a corner
define handoff_timing_model
$(eval $(call content_stamp,handoff-lib-bfc_top-$(1),flow/handoff/timing_model.tcl $(TOP_BACKEND_COMMON) \
  $(TOP_LAYOUT)/final.odb $(HANDOFF_DIR)/spef/bfc_top_$(1).spef,$(1)))
$(HANDOFF_DIR)/lib/bfc_top_$(1).lib: $(BUILD)/stamps/handoff-lib-bfc_top-$(1).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_CORNER=$(1) HANDOFF_DB=$(TOP_LAYOUT)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/spef/bfc_top_$(1).spef \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$$@ BANK_LIB=$(TOP_BANK_LIB) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) \
	  $$(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/timing_model_bfc_top_$(1).log)
endef
$(foreach corner,$(HANDOFF_LIB_CORNERS),$(eval $(call handoff_timing_model,$(corner))))

# Stand-alone constraints, one session a mode and corner, as sign-off picks the
# reference pins with one corner loaded. openroad reads them as sign-off does,
# from the DEF. The layout tool picked a shift-mode pin behind the bank's clock
# gate that a fresh timing session reaches with the falling edge only, which
# left every port path of the bank's shift mode untimed.
# $(call handoff_constraints,LEVEL,MODE,CORNER)
define handoff_constraints
$(eval $(call content_stamp,handoff-sdc-$(1)-$(2)-$(3),flow/handoff/sdc.tcl flow/handoff/libraries.tcl $(HANDOFF_PHYSICAL) \
  constraints/$(1).sdc /opt/signoff/sdc.tcl $(TOP_BANK_LEF) $(HANDOFF_BANK_LIB_$(3)) \
  $(layout_dir_$(1))/final.def $(HANDOFF_DIR)/spef/$(1)_$(3).spef,$(2) $(3)))
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(BUILD)/stamps/handoff-sdc-$(1)-$(2)-$(3).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DEF=$(layout_dir_$(1))/final.def \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef BANK_LEF=$(TOP_BANK_LEF) HANDOFF_BANK_LIB=$(HANDOFF_BANK_LIB_$(3)) \
	  HANDOFF_OUT=$$@ LAYOUT_THREADS=$(LAYOUT_THREADS) openroad -no_splash -no_init -exit flow/handoff/sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# checks

# Each cell once in each GDS, and no name that the merge had to make unique
$(eval $(call content_stamp,handoff-check-gds,flow/handoff/check_gds_cells.py $(handoff_gds)))

$(HANDOFF_DIR)/checks/gds_cells.txt: $(BUILD)/stamps/handoff-check-gds.sha256
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/handoff/check_gds_cells.py $(handoff_gds) > $@.new || \
	  { cat $@.new; mv $@.new $(@:.txt=.failed); exit 1; }
	@rm -f $(@:.txt=.failed) && mv $@.new $@ && cat $@

# Each hand-off SDC against sign-off's effective constraints of the same level,
# mode and corner, port delay by port delay, for the reference pins. The SS and
# FF files are then read in a fresh timing session on the hand-off netlist,
# SPEF and Liberty, against sign-off's worst setup at SS and hold at FF. The
# session reads sign-off's mended copies of the kit's register views, because
# the kit's own clock gate view passes no rising edge in shift mode. The layout
# tool's timer gives no common-path credit between the reference pins of port
# delays, which cost 37 ps on the bank's feedthrough paths, so sta times here.
# $(call handoff_sdc_check,LEVEL,MODE,CORNER)
define handoff_sdc_check
$(eval $(call content_stamp,handoff-check-sdc-$(1)-$(2)-$(3),flow/handoff/check_sdc.py \
  $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc $(call effective_sdc,$(1),$(2),$(3)) \
  $(if $(filter-out TT,$(3)),flow/handoff/check_sdc.tcl flow/handoff/libraries.tcl $(call mended_views,$(1),$(3)) \
    $(HANDOFF_DIR)/verilog/$(1).v $(HANDOFF_DIR)/spef/$(1)_$(3).spef $(call signoff_report,$(1)) \
    $(if $(filter bfc_top,$(1)),$(HANDOFF_DIR)/lib/bfc_bank_$(3).lib)),$(HANDOFF_TOLERANCE_PS)))
$(HANDOFF_DIR)/checks/sdc_$(1)_$(2)_$(3).txt: $(BUILD)/stamps/handoff-check-sdc-$(1)-$(2)-$(3).sha256
	@mkdir -p $$(@D)
$(if $(filter-out TT,$(3)),	-HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc \
	  HANDOFF_TIMER_VIEWS=$(call timer_views,$(1)) $(if $(filter bfc_top,$(1)),HANDOFF_BANK_LIB=$(HANDOFF_DIR)/lib/bfc_bank_$(3).lib) \
	  sta -no_splash -exit flow/handoff/check_sdc.tcl > $$(@D)/sdc_$(1)_$(2)_$(3).log 2>&1)
	$(PYTHON) flow/handoff/check_sdc.py --sdc $(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc --effective $(call effective_sdc,$(1),$(2),$(3)) \
	  $(if $(filter-out TT,$(3)),--log $$(@D)/sdc_$(1)_$(2)_$(3).log --report $(call signoff_report,$(1)) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS)) --level $(1) --mode $(2) --corner $(3) > $$@.new || \
	  { cat $$@.new; mv $$@.new $$(@:.txt=.failed); exit 1; }
	@rm -f $$(@:.txt=.failed) && mv $$@.new $$@ && cat $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(eval $(call handoff_sdc_check,$(level),$(mode),$(corner))))))

# The manifest is written on every call, since it reports the checks as they stand.
handoff-manifest: $(HANDOFF_VIEWS)
	$(PYTHON) flow/handoff/manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD) --build-name $(BUILD) --out $(HANDOFF_DIR)/MANIFEST.rst \
	  $(foreach check,$(handoff_checks),--check $(check)) \
	  --source gds/bfc_bank.gds=$(BANK_LAYOUT)/final.gds --source gds/bfc_top.gds=$(TOP_LAYOUT)/final.gds \
	  --source lef/bfc_bank.lef=$(TOP_BANK_LEF) --source lef/bfc_top.lef=$(TOP_LAYOUT)/final.odb \
	  $(foreach corner,$(HANDOFF_LIB_CORNERS),--source lib/bfc_bank_$(corner).lib=$(HANDOFF_BANK_LIB_$(corner)) \
	    --source lib/bfc_top_$(corner).lib=$(TOP_LAYOUT)/final.odb) \
	  $(foreach level,$(HANDOFF_LEVELS),--source verilog/$(level).v=$(layout_dir_$(level))/final.odb \
	    --source verilog/$(level)_pg.v=$(layout_dir_$(level))/final.odb \
	    $(foreach corner,$(HANDOFF_SPEF_CORNERS),--source spef/$(level)_$(corner).spef=$(layout_dir_$(level))/final.def) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
      --source sdc/$(level)_$(mode)_$(corner).sdc=$(layout_dir_$(level))/final.def)))
