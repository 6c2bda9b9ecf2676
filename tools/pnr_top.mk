# Top layout from placement to GDS, run by laypnr; include after tools/pnr.mk
#
# The stages reuse the stage rule of tools/pnr.mk, so each reruns only when its inputs change.

TOP_BUILD := $(BUILD)/shaper_top
SLICE_GDS := $(SLICE_VIEWS)/shaper_slice.gds
ASAP7_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_FLOW := $(wildcard flow/top/report_stage.tcl)

.PHONY: layout-top top-cts top-groute top-droute top-eco top-final top-gds top-picture

layout-top: $(TOP_BUILD)/final.gds doc/images/shaper_top.png doc/images/shaper_top_congestion.png
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-droute: $(TOP_BUILD)/droute.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-picture: doc/images/shaper_top.png

$(eval $(call pnr_stage,shaper_top,cts,$(TOP_BUILD)/place.odb,$(SLICE_VIEW_FILES) $(TOP_FLOW)))
$(eval $(call pnr_stage,shaper_top,groute,$(TOP_BUILD)/cts.odb,$(SLICE_VIEW_FILES) $(TOP_FLOW)))
$(eval $(call pnr_stage,shaper_top,droute,$(TOP_BUILD)/groute.odb,$(SLICE_VIEW_FILES) $(TOP_FLOW)))
$(eval $(call pnr_stage,shaper_top,eco,$(TOP_BUILD)/droute.odb,$(SLICE_VIEW_FILES) $(TOP_FLOW)))
$(eval $(call pnr_stage,shaper_top,final,$(TOP_BUILD)/eco.odb,$(SLICE_VIEW_FILES) $(TOP_FLOW)))

# The cells' and the slice's layouts merged under the routed DEF
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_GDS) flow/top/merge_gds.py
	$(PYTHON) flow/top/merge_gds.py --def $(TOP_BUILD)/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(SLICE_VIEWS)/shaper_slice.lef \
		$(foreach gds,$(ASAP7_GDS) $(SLICE_GDS),--gds $(gds))

doc/images/shaper_top.png: $(TOP_BUILD)/final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(TOP_BUILD)/final.def $@ $(PICTURE_LEFS) \
		--lef $(SLICE_VIEWS)/shaper_slice.lef --straps M8
