# Blueberry-FC build

include tools/tools.mk

# Grade: 1350, the 1.35 GHz grade (core clock 740.7 ps), built in build/, or
# 1450, the 1.45 GHz grade (689.7 ps), built in build/1450/. Both come from the
# same RTL, outlines and pins; the constraints read the grade from BFC_GRADE,
# the layout scripts their folder from BFC_BUILD.
GRADE ?= 1350
ifeq ($(GRADE),1350)
BUILD := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1450)
BUILD := build/1450
GRADE_SUFFIX := _1450
else
$(error GRADE is 1350 or 1450, not '$(GRADE)')
endif
BANK_CONFIG := bfc_bank$(GRADE_SUFFIX)
TOP_CONFIG := bfc_top$(GRADE_SUFFIX)
export BFC_GRADE := $(GRADE)
export BFC_BUILD := $(BUILD)
PYTHON ?= python3

RTL_SOURCES ?= rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_SOURCES ?= $(RTL_SOURCES)
TOP_SOURCES ?= $(RTL_SOURCES)

BANK_NETLIST := $(BUILD)/synth/bfc_bank/bfc_bank.v
TOP_NETLIST := $(BUILD)/synth/bfc_top/bfc_top.v
BANK_LAYOUT := $(BUILD)/bank
LAYOUT_COMMON := flow/common.tcl constraints/bfc_bank.sdc /opt/signoff/sdc.tcl

.PHONY: synth-bank synth-top floorplan-bank place-bank picture-bank check-floorplan-bank versions FORCE

synth-bank: $(BANK_NETLIST)
synth-top: $(TOP_NETLIST)
floorplan-bank: $(BANK_LAYOUT)/pins.odb
place-bank: $(BANK_LAYOUT)/place.odb
picture-bank: doc/images/bfc_bank_placed.png

versions:
	@$(tool_versions)

# Content stamps: a stage runs again only when the sha256 of its inputs (and its
# settings) changes, whatever the files' dates say. The scratch file carries
# the shell's process number, so that two makes walking the same stamps at
# once do not take each other's.
# $(call content_stamp,NAME,INPUT_FILES,SETTINGS)
define content_stamp
$(BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo '$(strip $(3))'; sha256sum $(2); } > $$$$new && \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth-bank,tools/synth.tcl constraints/bfc_bank.sdc /opt/signoff/sdc.tcl $(BANK_SOURCES),$(BANK_SOURCES)))
$(eval $(call content_stamp,synth-top,tools/synth.tcl constraints/bfc_top.sdc /opt/signoff/sdc.tcl $(TOP_SOURCES),$(TOP_SOURCES)))
$(eval $(call content_stamp,floorplan-bank,flow/bank/floorplan.tcl $(LAYOUT_COMMON) $(BANK_NETLIST)))
$(eval $(call content_stamp,scan-bank,flow/bank/scan_swap.tcl $(LAYOUT_COMMON) $(BANK_LAYOUT)/floorplan.odb))
$(eval $(call content_stamp,pdn-bank,flow/bank/pdn.tcl $(LAYOUT_COMMON) $(BANK_LAYOUT)/scan.odb))
$(eval $(call content_stamp,pins-bank,flow/bank/pins.tcl $(LAYOUT_COMMON) $(BANK_LAYOUT)/pdn.odb))
$(eval $(call content_stamp,place-bank,flow/bank/place.tcl $(LAYOUT_COMMON) $(BANK_LAYOUT)/pins.odb))

# synthesis
$(BANK_NETLIST): $(BUILD)/stamps/synth-bank.sha256
	@mkdir -p $(@D)
	$(call synthesize,bfc_bank,$(@D),$(BANK_SOURCES))

$(TOP_NETLIST): $(BUILD)/stamps/synth-top.sha256
	@mkdir -p $(@D)
	$(call synthesize,bfc_top,$(@D),$(TOP_SOURCES))

# bank layout
$(BANK_LAYOUT)/floorplan.odb: $(BUILD)/stamps/floorplan-bank.sha256
	@mkdir -p $(@D)
	$(call layout,flow/bank/floorplan.tcl,$(BANK_LAYOUT)/floorplan.log)

$(BANK_LAYOUT)/scan.odb: $(BUILD)/stamps/scan-bank.sha256
	$(call layout,flow/bank/scan_swap.tcl,$(BANK_LAYOUT)/scan_swap.log)

$(BANK_LAYOUT)/pdn.odb: $(BUILD)/stamps/pdn-bank.sha256
	$(call layout,flow/bank/pdn.tcl,$(BANK_LAYOUT)/pdn.log)

$(BANK_LAYOUT)/pins.odb: $(BUILD)/stamps/pins-bank.sha256
	$(call layout,flow/bank/pins.tcl,$(BANK_LAYOUT)/pins.log)

$(BANK_LAYOUT)/place.odb $(BANK_LAYOUT)/place.def $(BANK_LAYOUT)/bfc_bank.lef &: $(BUILD)/stamps/place-bank.sha256
	$(call layout,flow/bank/place.tcl,$(BANK_LAYOUT)/place.log)

# The picture is committed; this target writes it again from the placed DEF.
doc/images/bfc_bank_placed.png: $(BANK_LAYOUT)/place.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(BANK_LAYOUT)/picture.log 2>&1 || { tail -20 $(BANK_LAYOUT)/picture.log; exit 1; }

check-floorplan-bank: $(BANK_LAYOUT)/place.def
	$(PYTHON) scripts/check_floorplan.py bfc_bank $<

# stages and checks kept in their own fragments
-include flow/bank/backend.mk
-include flow/top/top.mk
-include flow/early.mk
-include flow/handoff.mk
-include tools/equivalence.mk
-include scripts/gate_copies.mk
-include protocol/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/flat_timing.mk
-include scripts/bank_paths.mk

# function checks, CI and the whole sign-off run
include scripts/ci.mk
