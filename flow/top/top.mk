# Top layout to placement, its floorplan check and picture. Included by the Makefile
# after content_stamp and the bank placement rules.

TOP_LAYOUT := $(BUILD)/top
TOP_BANK_LEF ?= $(BANK_LAYOUT)/views/bfc_bank.lef
TOP_BANK_LIB ?= $(BANK_LAYOUT)/views/bfc_bank_SS.lib
TOP_COMMON := flow/common.tcl flow/top/views.tcl constraints/bfc_top.sdc /opt/signoff/sdc.tcl $(TOP_BANK_LIB)
top_layout = BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) $(call layout,$(1),$(2))

.PHONY: floorplan-top scan-top pins-top pdn-top place-top check-floorplan-top picture-top

floorplan-top: $(TOP_LAYOUT)/floorplan.odb
scan-top: $(TOP_LAYOUT)/scan.odb
pins-top: $(TOP_LAYOUT)/pins.odb
pdn-top: $(TOP_LAYOUT)/pdn.odb
place-top: $(TOP_LAYOUT)/place.odb
picture-top: doc/images/bfc_top_placed.png

$(eval $(call content_stamp,floorplan-top,flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_BANK_LEF),$(TOP_BANK_LEF) $(TOP_BANK_LIB)))
$(eval $(call content_stamp,scan-top,flow/top/scan_swap.tcl $(TOP_COMMON) $(TOP_LAYOUT)/floorplan.odb))
$(eval $(call content_stamp,pins-top,flow/top/pins.tcl $(TOP_COMMON) $(TOP_LAYOUT)/scan.odb))
$(eval $(call content_stamp,pdn-top,flow/top/pdn.tcl $(TOP_COMMON) $(TOP_LAYOUT)/pins.odb))
$(eval $(call content_stamp,place-top,flow/top/place.tcl $(TOP_COMMON) $(TOP_LAYOUT)/pdn.odb))

$(TOP_LAYOUT)/floorplan.odb: $(BUILD)/stamps/floorplan-top.sha256
	@mkdir -p $(@D)
	$(call top_layout,flow/top/floorplan.tcl,$(TOP_LAYOUT)/floorplan.log)

$(TOP_LAYOUT)/scan.odb: $(BUILD)/stamps/scan-top.sha256
	$(call top_layout,flow/top/scan_swap.tcl,$(TOP_LAYOUT)/scan_swap.log)

$(TOP_LAYOUT)/pins.odb: $(BUILD)/stamps/pins-top.sha256
	$(call top_layout,flow/top/pins.tcl,$(TOP_LAYOUT)/pins.log)

$(TOP_LAYOUT)/pdn.odb: $(BUILD)/stamps/pdn-top.sha256
	$(call top_layout,flow/top/pdn.tcl,$(TOP_LAYOUT)/pdn.log)

$(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/place.def &: $(BUILD)/stamps/place-top.sha256
	$(call top_layout,flow/top/place.tcl,$(TOP_LAYOUT)/place.log)

# The check fails on any missed figure, and on a missing database.
check-floorplan-top: $(TOP_LAYOUT)/place.odb
	FLOORPLAN_DB=$< $(call layout,scripts/check_floorplan_top.tcl,$(TOP_LAYOUT)/check_floorplan.log)
	@grep '^check_floorplan_top:' $(TOP_LAYOUT)/check_floorplan.log

# The picture is committed; this target draws it again from the placement DEF.
doc/images/bfc_top_placed.png: $(TOP_LAYOUT)/place.def flow/top/image.tcl $(TOP_BANK_LEF)
	@mkdir -p $(@D)
	BANK_LEF=$(TOP_BANK_LEF) TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl \
	  > $(TOP_LAYOUT)/picture.log 2>&1 || { tail -20 $(TOP_LAYOUT)/picture.log; exit 1; }
