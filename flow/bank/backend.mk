# Bank back end after placement: scan stitching, clock tree, routing, final database and views.
# Included by the Makefile after content_stamp and the bank placement rules.

BANK_BACKEND_COMMON := $(LAYOUT_COMMON) flow/bank/corners.tcl
BANK_VIEW_CORNERS := SS TT FF
BANK_GDS_SOURCES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Options and commands of the layout tool's own, sourced by the stage scripts
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

.PHONY: stitch-bank cts-bank route-bank final-bank gds-bank views-bank picture-routed-bank

stitch-bank: $(BANK_LAYOUT)/stitch.odb
cts-bank: $(BANK_LAYOUT)/cts.odb
route-bank: $(BANK_LAYOUT)/route.odb
final-bank: $(BANK_LAYOUT)/final.odb $(BANK_LAYOUT)/final.gds
gds-bank: $(BANK_LAYOUT)/final.gds
picture-routed-bank: doc/images/bfc_bank_routed$(GRADE_SUFFIX).png
views-bank: $(BANK_LAYOUT)/views/bfc_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_LAYOUT)/views/bfc_bank_$(corner).lib)

$(eval $(call content_stamp,stitch-bank,flow/bank/scan_stitch.tcl flow/scan_curve.tcl tools/hooks/bank_stitch.tcl $(LAYOUT_COMMON) $(BANK_LAYOUT)/place.odb))
$(eval $(call content_stamp,cts-bank,flow/bank/cts.tcl flow/scan_curve.tcl tools/hooks/bank_cts.tcl tools/hooks/hold_repair.tcl $(BANK_BACKEND_COMMON) $(BANK_LAYOUT)/stitch.odb))
$(eval $(call content_stamp,route-bank,flow/bank/route.tcl tools/hooks/bank_route.tcl tools/hooks/hold_repair.tcl $(BANK_BACKEND_COMMON) $(BANK_LAYOUT)/cts.odb))
$(eval $(call content_stamp,final-bank,flow/bank/final.tcl $(BANK_BACKEND_COMMON) $(BANK_LAYOUT)/route.odb))
$(eval $(call content_stamp,gds-bank,flow/stream_out.py $(BANK_GDS_SOURCES) $(BANK_LAYOUT)/final.def))
$(foreach corner,$(BANK_VIEW_CORNERS),$(eval $(call content_stamp,views-bank-$(corner),flow/bank/views.tcl $(BANK_BACKEND_COMMON) $(BANK_LAYOUT)/final.odb,$(corner))))

$(BANK_LAYOUT)/stitch.odb $(BANK_LAYOUT)/stitch_chains.txt &: $(BUILD)/stamps/stitch-bank.sha256
	$(call layout,flow/bank/scan_stitch.tcl,$(BANK_LAYOUT)/stitch.log)

$(BANK_LAYOUT)/cts.odb $(BANK_LAYOUT)/scan_chains.txt &: $(BUILD)/stamps/cts-bank.sha256
	$(call layout,flow/bank/cts.tcl,$(BANK_LAYOUT)/cts.log)

$(BANK_LAYOUT)/route.odb: $(BUILD)/stamps/route-bank.sha256
	$(call layout,flow/bank/route.tcl,$(BANK_LAYOUT)/route.log)

$(BANK_LAYOUT)/final.odb $(BANK_LAYOUT)/final.def $(BANK_LAYOUT)/final.v $(BANK_LAYOUT)/final.spef &: $(BUILD)/stamps/final-bank.sha256
	$(call layout,flow/bank/final.tcl,$(BANK_LAYOUT)/final.log)

$(BANK_LAYOUT)/final.gds: $(BUILD)/stamps/gds-bank.sha256
	$(KLAYOUT_PYTHON) flow/stream_out.py --def $(BANK_LAYOUT)/final.def \
	  --lyt $(word 1,$(BANK_GDS_SOURCES)) $(foreach lef,$(filter %.lef,$(BANK_GDS_SOURCES)),--lef $(lef)) \
	  $(foreach gds,$(filter %.gds,$(BANK_GDS_SOURCES)),--gds $(gds)) --allow-empty '^fakeram_' \
	  --out $@ > $(BANK_LAYOUT)/gds.log 2>&1 || { tail -20 $(BANK_LAYOUT)/gds.log; exit 1; }

# One session a corner: with several corners loaded, every view would take the
# slow corner's clock-to-output.
$(BANK_LAYOUT)/views/bfc_bank_%.lib: $(BUILD)/stamps/views-bank-%.sha256
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,flow/bank/views.tcl,$(BANK_LAYOUT)/views/views_$*.log)

$(BANK_LAYOUT)/views/bfc_bank.lef: $(BANK_LAYOUT)/views/bfc_bank_SS.lib

# The routed picture of each grade is committed (the 1.45 GHz grade's with the
# suffix _1450); this target writes it again from the grade's final DEF.
doc/images/bfc_bank_routed$(GRADE_SUFFIX).png: $(BANK_LAYOUT)/final.def flow/bank/picture_routed.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/bank/picture_routed.tcl \
	  > $(BANK_LAYOUT)/picture_routed.log 2>&1 || { tail -20 $(BANK_LAYOUT)/picture_routed.log; exit 1; }
