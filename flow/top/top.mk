# Top layout to placement, its floorplan check and picture. Included by the Makefile
# after content_stamp and the bank placement rules.

TOP_LAYOUT := $(BUILD)/top
TOP_BANK_LEF ?= $(BANK_LAYOUT)/views/bfc_bank.lef
TOP_BANK_LIB ?= $(BANK_LAYOUT)/views/bfc_bank_SS.lib
TOP_COMMON := flow/common.tcl flow/top/views.tcl flow/top/grid.tcl constraints/bfc_top.sdc /opt/signoff/sdc.tcl $(TOP_BANK_LIB)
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
$(eval $(call content_stamp,pins-top,flow/top/pins.tcl flow/top/pin_plan.tsv $(TOP_COMMON) $(TOP_LAYOUT)/scan.odb))
$(eval $(call content_stamp,pdn-top,flow/top/pdn.tcl $(TOP_COMMON) $(TOP_LAYOUT)/pins.odb))
$(eval $(call content_stamp,place-top,flow/top/place.tcl $(TOP_COMMON) $(TOP_LAYOUT)/pdn.odb))

$(TOP_LAYOUT)/floorplan.odb: $(BUILD)/stamps/floorplan-top.sha256
	@mkdir -p $(@D)
	$(call top_layout,flow/top/floorplan.tcl,$(TOP_LAYOUT)/floorplan.log)

$(TOP_LAYOUT)/scan.odb: $(BUILD)/stamps/scan-top.sha256
	$(call top_layout,flow/top/scan_swap.tcl,$(TOP_LAYOUT)/scan_swap.log)

# Both grades draw one pin plan, flow/top/pin_plan.tsv, which make pin-plan
# writes from the pin placer at the 1.35 GHz grade.
$(TOP_LAYOUT)/pins.odb: $(BUILD)/stamps/pins-top.sha256
	$(call top_layout,flow/top/pins.tcl,$(TOP_LAYOUT)/pins.log)
	@cmp -s $(TOP_LAYOUT)/pin_plan.tsv flow/top/pin_plan.tsv || \
	  { echo "pins-top: the pins differ from flow/top/pin_plan.tsv"; rm -f $@; exit 1; }

.PHONY: pin-plan
pin-plan: $(TOP_LAYOUT)/scan.odb
	@test "$(GRADE)" = 1350 || { echo "pin-plan: the plan is the 1.35 GHz grade's pins (GRADE=1350)"; exit 1; }
	PIN_PLAN_PLACE=1 $(call top_layout,flow/top/pins.tcl,$(TOP_LAYOUT)/pins.log)
	cp $(TOP_LAYOUT)/pin_plan.tsv flow/top/pin_plan.tsv

# The bump sites that sign-off feeds the grid from are committed beside its
# configuration, so the grid must still put them on its M9 straps.
$(TOP_LAYOUT)/pdn.odb: $(BUILD)/stamps/pdn-top.sha256
	$(call top_layout,flow/top/pdn.tcl,$(TOP_LAYOUT)/pdn.log)
	@cmp -s $(TOP_LAYOUT)/bumps.toml signoff/bfc_top_bumps.toml || \
	  { echo "pdn-top: the bump sites differ from signoff/bfc_top_bumps.toml"; rm -f $@; exit 1; }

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

# Top back end after placement: scan stitching, clock trees, routing, final
# database and GDS, timed with the bank's slow and fast views.
TOP_BANK_FAST_LIB ?= $(BANK_LAYOUT)/views/bfc_bank_FF.lib
TOP_BANK_CHAINS ?= $(BANK_LAYOUT)/scan_chains.txt
TOP_BANK_GDS ?= $(BANK_LAYOUT)/final.gds
TOP_BACKEND_COMMON := flow/common.tcl flow/top/views.tcl flow/top/corners.tcl constraints/bfc_top.sdc \
  /opt/signoff/sdc.tcl $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB)
top_backend = BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) \
  BANK_CHAINS=$(TOP_BANK_CHAINS) LAYOUT_HOOKS=$(CURDIR)/tools/hooks $(call layout,$(1),$(2))
TOP_GDS_SOURCES := $(BANK_GDS_SOURCES) $(TOP_BANK_LEF) $(TOP_BANK_GDS)

.PHONY: stitch-top cts-top route-top eco-top final-top gds-top picture-routed-top

stitch-top: $(TOP_LAYOUT)/stitch.odb
cts-top: $(TOP_LAYOUT)/cts.odb
route-top: $(TOP_LAYOUT)/route.odb
eco-top: $(TOP_LAYOUT)/eco.odb
final-top: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.gds
gds-top: $(TOP_LAYOUT)/final.gds

$(eval $(call content_stamp,stitch-top,flow/top/scan_stitch.tcl $(TOP_BACKEND_COMMON) $(TOP_BANK_CHAINS) $(TOP_LAYOUT)/place.odb))
$(eval $(call content_stamp,cts-top,flow/top/cts.tcl tools/hooks/top_cts.tcl tools/hooks/hold_repair.tcl $(TOP_BACKEND_COMMON) $(TOP_LAYOUT)/stitch.odb))
$(eval $(call content_stamp,route-top,flow/top/route.tcl tools/hooks/top_route.tcl tools/hooks/hold_repair.tcl tools/hooks/setup_repair.tcl $(TOP_BACKEND_COMMON) $(TOP_LAYOUT)/cts.odb))
$(eval $(call content_stamp,eco-top,flow/top/eco.tcl flow/top/hub_straps.tcl tools/hooks/hold_repair.tcl $(TOP_BACKEND_COMMON) $(TOP_LAYOUT)/route.odb))
$(eval $(call content_stamp,final-top,flow/top/final.tcl $(TOP_BACKEND_COMMON) $(TOP_LAYOUT)/stitch_chains.txt $(TOP_LAYOUT)/eco.odb))
$(eval $(call content_stamp,gds-top,flow/stream_out.py $(TOP_GDS_SOURCES) $(TOP_LAYOUT)/final.def))

$(TOP_LAYOUT)/stitch.odb $(TOP_LAYOUT)/stitch_chains.txt &: $(BUILD)/stamps/stitch-top.sha256
	$(call top_backend,flow/top/scan_stitch.tcl,$(TOP_LAYOUT)/stitch.log)

$(TOP_LAYOUT)/cts.odb: $(BUILD)/stamps/cts-top.sha256
	$(call top_backend,flow/top/cts.tcl,$(TOP_LAYOUT)/cts.log)

$(TOP_LAYOUT)/route.odb: $(BUILD)/stamps/route-top.sha256
	$(call top_backend,flow/top/route.tcl,$(TOP_LAYOUT)/route.log)

$(TOP_LAYOUT)/eco.odb: $(BUILD)/stamps/eco-top.sha256
	$(call top_backend,flow/top/eco.tcl,$(TOP_LAYOUT)/eco.log)

$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef &: $(BUILD)/stamps/final-top.sha256
	$(call top_backend,flow/top/final.tcl,$(TOP_LAYOUT)/final.log)

# The bank's own GDS is merged as the layout of the bfc_bank macro. The LEF files
# go by full path, because the GDS writer looks for a relative one in the DEF's
# folder, where it missed the bank's abstract with only a warning.
$(TOP_LAYOUT)/final.gds: $(BUILD)/stamps/gds-top.sha256
	$(KLAYOUT_PYTHON) flow/stream_out.py --def $(TOP_LAYOUT)/final.def \
	  --lyt $(word 1,$(TOP_GDS_SOURCES)) $(foreach lef,$(filter %.lef,$(TOP_GDS_SOURCES)),--lef $(abspath $(lef))) \
	  $(foreach gds,$(filter %.gds,$(TOP_GDS_SOURCES)),--gds $(gds)) --allow-empty '^fakeram_' \
	  --out $@ > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -20 $(TOP_LAYOUT)/gds.log; exit 1; }

picture-routed-top: doc/images/bfc_top_routed$(GRADE_SUFFIX).png

# The routed picture of each grade is committed (the 1.45 GHz grade's with the
# suffix _1450); this target draws it again from the grade's final DEF.
doc/images/bfc_top_routed$(GRADE_SUFFIX).png: $(TOP_LAYOUT)/final.def flow/top/picture_routed.tcl $(TOP_BANK_LEF)
	@mkdir -p $(@D)
	BANK_LEF=$(TOP_BANK_LEF) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture_routed.tcl \
	  > $(TOP_LAYOUT)/picture_routed.log 2>&1 || { tail -20 $(TOP_LAYOUT)/picture_routed.log; exit 1; }
