# Kit-update ECO on the signed-off layouts, run by laypnr; include after tools/pnr.mk, tools/pnr_top.mk and
# tools/checks.mk
#
# The updated kit is derived from the installed platform into $(KIT_UPDATE). Each level's ECO is one laypnr
# session on the signed-off database, rerun when the content of its inputs changes.

KIT_UPDATE := $(BUILD)/kit_update
KIT_FILES := $(addprefix $(KIT_UPDATE)/,banned_cells.txt setRC.tcl rcx_patterns.rules)
SLICE_ECO := $(BUILD)/shaper_slice_eco
TOP_ECO := $(BUILD)/shaper_top_eco
SLICE_ECO_VIEWS := $(SLICE_ECO)/views
SLICE_ECO_VIEW_FILES := $(SLICE_ECO_VIEWS)/shaper_slice.lef $(foreach corner,SS FF TT,$(SLICE_ECO_VIEWS)/shaper_slice_$(corner).lib)
PNR_FLOW_shaper_slice_eco := flow/slice
PNR_FLOW_shaper_top_eco := flow/top
PNR_SDC_shaper_slice_eco := $(PNR_SDC_shaper_slice)
PNR_SDC_shaper_top_eco := $(PNR_SDC_shaper_top)

.PHONY: kit-update eco eco-slice eco-top eco-targets check-kit-update-cases check-eco-targets-cases check-flat-timing-eco \
	check-route-diff-cases

kit-update: $(KIT_FILES)
eco: eco-slice eco-top eco-targets
eco-slice: $(SLICE_ECO)/final.gds $(SLICE_ECO_VIEW_FILES)
eco-top: $(TOP_ECO)/final.gds

$(KIT_FILES) &: scripts/kit_update.py
	$(PYTHON) scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE)

# Slice ECO on the signed-off slice
$(SLICE_ECO)/final.hash: $(call pnr_sources,flow/slice/kit_eco.tcl) $(PNR_SDC_shaper_slice) $(KIT_FILES) \
		$(BUILD)/shaper_slice/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_ECO)/final.odb: $(SLICE_ECO)/final.hash
	$(call run_pnr,shaper_slice_eco,kit_eco,$(BUILD)/shaper_slice/final.odb,KIT_UPDATE=$(KIT_UPDATE) PNR_OUT=$(SLICE_ECO)/final)

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(SLICE_ECO)/final.def $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(ASAP7_CELL_LEFS)) $(addprefix --cells ,$(ASAP7_GDS)) --allow-empty 'fakeram.*'
	mkdir -p $(SLICE_ECO_VIEWS)
	cp $@ $(SLICE_ECO_VIEWS)/shaper_slice.gds

# The ECO slice's views, one corner a session, for the top's ECO
$(SLICE_ECO_VIEWS)/shaper_slice_%.lib: $(SLICE_ECO)/final.odb
	@mkdir -p $(@D)
	$(call run_pnr,shaper_slice_eco,views,$(SLICE_ECO)/final.odb,PNR_VIEW_CORNER=$* SDC_VIEWS=1 PNR_OUT=$(SLICE_ECO_VIEWS),_$*)

$(SLICE_ECO_VIEWS)/shaper_slice.lef: $(SLICE_ECO_VIEWS)/shaper_slice_SS.lib

# Top ECO on the signed-off top, timed with the ECO slice's views
$(TOP_ECO)/final.hash: $(call pnr_sources,flow/top/kit_eco.tcl) $(PNR_SDC_shaper_top) $(KIT_FILES) \
		$(BUILD)/shaper_top/final.odb $(SLICE_ECO_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_ECO)/final.odb: $(TOP_ECO)/final.hash
	$(call run_pnr,shaper_top_eco,kit_eco,$(BUILD)/shaper_top/final.odb,KIT_UPDATE=$(KIT_UPDATE) \
		PNR_VIEWS=$(SLICE_ECO_VIEWS) PNR_OUT=$(TOP_ECO)/final)

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb $(SLICE_ECO)/final.gds flow/top/merge_gds.py
	$(PYTHON) flow/top/merge_gds.py --def $(TOP_ECO)/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(SLICE_ECO_VIEWS)/shaper_slice.lef \
		$(foreach gds,$(ASAP7_GDS) $(SLICE_ECO_VIEWS)/shaper_slice.gds,--gds $(gds))

# The ECO's own targets at both levels, and the spare cells of both ECO layouts against their placement
eco-targets: $(SLICE_ECO)/final.odb $(TOP_ECO)/final.odb $(KIT_FILES)
	$(PYTHON) scripts/eco_targets.py --start $(BUILD)/shaper_slice/final.def --final $(SLICE_ECO)/final.def \
		--banned $(KIT_UPDATE)/banned_cells.txt --clock sched_clk --json $(SLICE_ECO)/targets.json
	$(PYTHON) scripts/eco_targets.py --start $(BUILD)/shaper_top/final.def --final $(TOP_ECO)/final.def \
		--banned $(KIT_UPDATE)/banned_cells.txt --clock sched_clk --clock bus_clk --json $(TOP_ECO)/targets.json
	$(PYTHON) scripts/route_diff.py --before $(BUILD)/shaper_slice/final.def --after $(SLICE_ECO)/final.def \
		--eco-nets $(wildcard $(SLICE_ECO)/reports/kit_route_round*.rpt) --max-growth $(ROUTE_MAX_GROWTH) \
		--json $(SLICE_ECO)/route_changes.json
	$(PYTHON) scripts/route_diff.py --before $(BUILD)/shaper_top/final.def --after $(TOP_ECO)/final.def \
		--eco-nets $(wildcard $(TOP_ECO)/reports/kit_route_round*.rpt) --max-growth $(ROUTE_MAX_GROWTH) \
		--json $(TOP_ECO)/route_changes.json
	$(call spare_cells,shaper_slice,$(SLICE_ECO)/final.def,$(PICTURE_LEFS))
	$(call spare_cells,shaper_top,$(TOP_ECO)/final.def,$(PICTURE_LEFS) --lef $(SLICE_ECO_VIEWS)/shaper_slice.lef)

# A net that the ECO did not route again may be moved by the router to make way, by this much at most (um)
ROUTE_MAX_GROWTH ?= 10

# The scripts on bad inputs: each case must fail as its file says
check-kit-update-cases:
	$(PYTHON) scripts/kit_update.py --cases tests/cases/kit_update_cases.json

check-eco-targets-cases:
	$(PYTHON) scripts/eco_targets.py --cases tests/cases/eco_targets_cases.json

check-route-diff-cases:
	$(PYTHON) scripts/route_diff.py --cases tests/cases/route_diff_cases.json

# Flat timing of the ECO netlists, on the ECO sign-off runs' netlists and parasitics
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing FLAT_WORK=$(CHECKS)/flat_eco \
		FLAT_NETLIST_shaper_slice=$(BUILD)/signoff/shaper_slice_eco/layout/final.v \
		FLAT_NETLIST_shaper_top=$(BUILD)/signoff/shaper_top_eco/layout/final.v \
		FLAT_SPEF_DIR_shaper_slice=$(BUILD)/signoff/shaper_slice_eco/parasitics \
		FLAT_SPEF_DIR_shaper_top=$(BUILD)/signoff/shaper_top_eco/parasitics
