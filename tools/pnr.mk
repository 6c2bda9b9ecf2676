# Layout through placement, run by laypnr; include from the project's root
#
# Each stage reruns only when the content of its inputs changes: a stage's
# .hash file is rewritten only when the hash of its inputs differs.

PLACE_AND_ROUTE ?= laypnr
PNR_THREADS ?= 8
PNR_HOOKS ?= tools/hooks/laypnr.tcl
BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PNR_NETLIST_shaper_slice ?= $(BUILD)/shaper_slice/synth.v
PNR_NETLIST_shaper_top ?= $(BUILD)/shaper_top/synth.v
PNR_SDC_shaper_slice ?= constraints/shaper_slice.sdc
PNR_SDC_shaper_top ?= constraints/shaper_top.sdc
PNR_FLOW_shaper_slice := flow/slice
PNR_FLOW_shaper_top := flow/top
SLICE_VIEWS := $(BUILD)/shaper_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/shaper_slice.lef $(foreach corner,SS FF TT,$(SLICE_VIEWS)/shaper_slice_$(corner).lib)
# A stage's scripts: its own, every flow file that it sources, and the hooks
pnr_sources = $(1) $(sort $(shell grep -ho 'flow/[a-z]*/[a-z_]*\.tcl' $(1))) $(PNR_HOOKS)

ASAP7_LEF := $(PLATFORM_DIR)/lef
PICTURE_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	fakeram_256x128 fakeram_256x64 fakeram7_256x32,--lef $(ASAP7_LEF)/$(lef).lef)

.PHONY: pnr pnr-slice pnr-top slice-views pictures check-floorplan check-floorplan-cases FORCE

pnr: pnr-slice pnr-top
pnr-slice: $(BUILD)/shaper_slice/final.gds slice-views
pnr-top: $(BUILD)/shaper_top/route.odb
slice-views: $(SLICE_VIEW_FILES)

# One laypnr session: level, stage, input database
define run_pnr
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	env PLATFORM_DIR=$(PLATFORM_DIR) PNR_LEVEL=$(1) PNR_THREADS=$(PNR_THREADS) \
		PNR_NETLIST=$(PNR_NETLIST_$(1)) PNR_SDC=$(PNR_SDC_$(1)) PNR_VIEWS=$(SLICE_VIEWS) PNR_HOOKS=$(PNR_HOOKS) \
		PNR_IN=$(3) PNR_OUT=$(BUILD)/$(1)/$(2) PNR_REPORTS=$(BUILD)/$(1)/reports $(4) \
		$(PLACE_AND_ROUTE) -exit $(PNR_FLOW_$(1))/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(5).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/$(2)$(5).log; exit 1; }; \
	echo "$(1) $(2)$(5): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

# Stage rule: level, stage, input database (or none), further inputs
define pnr_stage
$(BUILD)/$(1)/$(2).hash: $(call pnr_sources,$(PNR_FLOW_$(1))/$(2).tcl) $(PNR_SDC_$(1)) $(3) $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_pnr,$(1),$(2),$(3))
endef

$(eval $(call pnr_stage,shaper_slice,floorplan,,$(PNR_NETLIST_shaper_slice)))
$(eval $(call pnr_stage,shaper_slice,pdn,$(BUILD)/shaper_slice/floorplan.odb))
$(eval $(call pnr_stage,shaper_slice,scan,$(BUILD)/shaper_slice/pdn.odb))
$(eval $(call pnr_stage,shaper_slice,place,$(BUILD)/shaper_slice/scan.odb))
$(eval $(call pnr_stage,shaper_slice,cts,$(BUILD)/shaper_slice/place.odb))
$(eval $(call pnr_stage,shaper_slice,route,$(BUILD)/shaper_slice/cts.odb))
$(eval $(call pnr_stage,shaper_slice,eco,$(BUILD)/shaper_slice/route.odb))
$(eval $(call pnr_stage,shaper_slice,final,$(BUILD)/shaper_slice/eco.odb))
$(eval $(call pnr_stage,shaper_top,floorplan,,$(PNR_NETLIST_shaper_top) $(SLICE_VIEW_FILES) handoff/shaper_top.pins))
$(eval $(call pnr_stage,shaper_top,pdn,$(BUILD)/shaper_top/floorplan.odb,$(SLICE_VIEW_FILES)))
$(eval $(call pnr_stage,shaper_top,scan,$(BUILD)/shaper_top/pdn.odb,$(SLICE_VIEW_FILES)))
$(eval $(call pnr_stage,shaper_top,place,$(BUILD)/shaper_top/scan.odb,$(SLICE_VIEW_FILES)))
$(eval $(call pnr_stage,shaper_top,route,$(BUILD)/shaper_top/place.odb,$(SLICE_VIEW_FILES)))

# Slice views for the top, one corner a session, from the routed slice; SLICE_VIEW_STAGE=place gives
# estimates from the placed one
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_SOURCE := $(BUILD)/shaper_slice/$(SLICE_VIEW_STAGE).odb
$(BUILD)/shaper_slice/views.hash: $(call pnr_sources,flow/slice/views.tcl) $(PNR_SDC_shaper_slice) \
		$(SLICE_VIEW_SOURCE) FORCE
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_VIEWS)/shaper_slice_%.lib: $(BUILD)/shaper_slice/views.hash
	@mkdir -p $(@D)
	$(call run_pnr,shaper_slice,views,$(SLICE_VIEW_SOURCE),PNR_VIEW_CORNER=$* SDC_VIEWS=1,_$*)

$(SLICE_VIEWS)/shaper_slice.lef: $(SLICE_VIEWS)/shaper_slice_SS.lib

# GDS by KLayout from the final DEF, with the cells' layouts merged in
ASAP7_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7_LEF)/$(lef).lef)
$(BUILD)/shaper_slice/final.gds: $(BUILD)/shaper_slice/final.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(BUILD)/shaper_slice/final.def $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(ASAP7_CELL_LEFS)) $(addprefix --cells ,$(ASAP7_GDS)) --allow-empty 'fakeram.*'
	mkdir -p $(SLICE_VIEWS)
	cp $@ $(SLICE_VIEWS)/shaper_slice.gds

doc/images/shaper_slice.png: $(BUILD)/shaper_slice/final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(BUILD)/shaper_slice/final.def $@ $(PICTURE_LEFS) --straps M5 --width 800

# Pictures
pictures: doc/images/shaper_slice.png doc/images/shaper_slice_placed.png doc/images/shaper_top_placed.png doc/images/shaper_top_congestion.png

doc/images/shaper_slice_placed.png: $(BUILD)/shaper_slice/place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(BUILD)/shaper_slice/place.def $@ $(PICTURE_LEFS) --straps M5

doc/images/shaper_top_placed.png: $(BUILD)/shaper_top/place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(BUILD)/shaper_top/place.def $@ $(PICTURE_LEFS) \
		--lef $(SLICE_VIEWS)/shaper_slice.lef --straps M8

doc/images/shaper_top_congestion.png: $(BUILD)/shaper_top/route.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(BUILD)/shaper_top/route.def $@ $(PICTURE_LEFS) \
		--lef $(SLICE_VIEWS)/shaper_slice.lef --straps none --heatmap $(BUILD)/shaper_top/reports/congestion.csv

# Floorplan and scan targets
check-floorplan: $(BUILD)/shaper_slice/place.odb $(BUILD)/shaper_top/place.odb
	$(PYTHON) scripts/check_floorplan.py slice --settings flow/slice/settings.tcl \
		--floorplan $(BUILD)/shaper_slice/floorplan.def --placed $(BUILD)/shaper_slice/place.def $(PICTURE_LEFS)
	PNR_VIEWS=$(SLICE_VIEWS) $(PYTHON) scripts/check_floorplan.py top --settings flow/top/settings.tcl \
		--floorplan $(BUILD)/shaper_top/floorplan.def --placed $(BUILD)/shaper_top/place.def $(PICTURE_LEFS) \
		--lef $(SLICE_VIEWS)/shaper_slice.lef

check-floorplan-cases:
	$(PYTHON) scripts/check_floorplan.py --cases tests/cases/floorplan_cases.json
