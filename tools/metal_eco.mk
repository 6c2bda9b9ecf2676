# Metal-only ECO on the kit-update ECO's layouts, run by laypnr; include after tools/eco.mk
#
# A change file for each level names the new gates, the registers taken from spares and the cells they
# replace. Each level takes three laypnr sessions, rerun when the content of their inputs changes.

METAL_ECO_CHANGE_shaper_slice ?= flow/slice/metal_eco_trial.tcl
METAL_ECO_CHANGE_shaper_top ?= flow/top/metal_eco_trial.tcl
METAL_ECO_HOOKS ?= tools/hooks/metal_eco.tcl
SLICE_METAL_ECO := $(BUILD)/shaper_slice_metal_eco
TOP_METAL_ECO := $(BUILD)/shaper_top_metal_eco
METAL_ECO_CASES := $(BUILD)/checks/metal_eco_cases
PNR_FLOW_shaper_slice_metal_eco := flow/slice
PNR_FLOW_shaper_top_metal_eco := flow/top
PNR_SDC_shaper_slice_metal_eco := $(PNR_SDC_shaper_slice)
PNR_SDC_shaper_top_metal_eco := $(PNR_SDC_shaper_top)
metal_eco_scripts = $(foreach step,metal_eco metal_eco_route metal_eco_final,$(1)/$(step).tcl)

.PHONY: metal-eco metal-eco-slice metal-eco-top metal-eco-targets metal-eco-targets-slice metal-eco-targets-top \
	check-metal-eco-cases

metal-eco: metal-eco-slice metal-eco-top metal-eco-targets
metal-eco-slice: $(SLICE_METAL_ECO)/final.gds
metal-eco-top: $(TOP_METAL_ECO)/final.gds
metal-eco-targets: metal-eco-targets-slice metal-eco-targets-top

# One session of a level outside run_pnr: level, step, input, output stem, further settings
metal_eco_session = env PLATFORM_DIR=$(PLATFORM_DIR) PNR_LEVEL=$(1) PNR_THREADS=$(PNR_THREADS) \
	PNR_SDC=$(PNR_SDC_$(1)) PNR_VIEWS=$(SLICE_VIEWS) PNR_HOOKS=$(PNR_HOOKS) PNR_IN=$(3) PNR_OUT=$(4) \
	PNR_REPORTS=$(BUILD)/$(1)/reports $(5) $(PLACE_AND_ROUTE) -exit $(PNR_FLOW_$(1))/$(2).tcl \
	> $(BUILD)/$(1)/logs/$(2).log 2>&1

# The sessions of a level: level, kit ECO folder, metal ECO folder, change file, further settings.
# The change and its route run up to three times. A route that finds a spare's pin shut in by held wires
# notes the spare in shut_in.tcl, and the change then takes another.
define metal_eco
	@mkdir -p $(3)/logs
	@rm -f $(3)/shut_in.tcl
	@settings="METAL_ECO_WORK=$(3) METAL_ECO_START=$(2)/final.odb METAL_ECO_CHANGE=$(4) \
		METAL_ECO_HOOKS=$(METAL_ECO_HOOKS) $(5)"; \
	for attempt in 1 2 3; do \
		shut=$$(cat $(3)/shut_in.tcl 2>/dev/null | wc -l); \
		echo "$(1) metal_eco, attempt $$attempt"; \
		$(call metal_eco_session,$(1),metal_eco,$(2)/final.odb,$(3)/patched,$$settings) \
			|| { tail -20 $(3)/logs/metal_eco.log; exit 1; }; \
		echo "$(1) metal_eco_route"; \
		if $(call metal_eco_session,$(1),metal_eco_route,$(3)/patched.def,$(3)/routed,$$settings); then break; fi; \
		tail -3 $(3)/logs/metal_eco_route.log; \
		if [ $$attempt = 3 ] || [ $$(cat $(3)/shut_in.tcl 2>/dev/null | wc -l) = $$shut ]; then exit 1; fi; \
	done
	$(call run_pnr,$(1),metal_eco_final,$(3)/patched.odb,METAL_ECO_WORK=$(3) METAL_ECO_START=$(2)/final.odb \
		METAL_ECO_CHANGE=$(4) METAL_ECO_HOOKS=$(METAL_ECO_HOOKS) KIT_UPDATE=$(KIT_UPDATE) PNR_OUT=$(3)/final $(5))
endef

# Slice
$(SLICE_METAL_ECO)/final.hash: $(call pnr_sources,$(call metal_eco_scripts,flow/slice)) $(PNR_SDC_shaper_slice) \
		$(METAL_ECO_CHANGE_shaper_slice) $(METAL_ECO_HOOKS) $(KIT_FILES) $(SLICE_ECO)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_METAL_ECO)/final.odb: $(SLICE_METAL_ECO)/final.hash
	$(call metal_eco,shaper_slice_metal_eco,$(SLICE_ECO),$(SLICE_METAL_ECO),$(METAL_ECO_CHANGE_shaper_slice))

$(SLICE_METAL_ECO)/final.gds: $(SLICE_METAL_ECO)/final.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(SLICE_METAL_ECO)/final.def $@ --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(ASAP7_CELL_LEFS)) $(addprefix --cells ,$(ASAP7_GDS)) --allow-empty 'fakeram.*'

# Top, with the kit ECO slice's views, as its sign-off has them
$(TOP_METAL_ECO)/final.hash: $(call pnr_sources,$(call metal_eco_scripts,flow/top)) $(PNR_SDC_shaper_top) \
		$(METAL_ECO_CHANGE_shaper_top) $(METAL_ECO_HOOKS) $(KIT_FILES) $(TOP_ECO)/final.odb $(SLICE_ECO_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_METAL_ECO)/final.odb: $(TOP_METAL_ECO)/final.hash
	$(call metal_eco,shaper_top_metal_eco,$(TOP_ECO),$(TOP_METAL_ECO),$(METAL_ECO_CHANGE_shaper_top),\
		PNR_VIEWS=$(SLICE_ECO_VIEWS))

$(TOP_METAL_ECO)/final.gds: $(TOP_METAL_ECO)/final.odb $(SLICE_ECO)/final.gds flow/top/merge_gds.py
	$(PYTHON) flow/top/merge_gds.py --def $(TOP_METAL_ECO)/final.def --out $@ \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(SLICE_ECO_VIEWS)/shaper_slice.lef \
		$(foreach gds,$(ASAP7_GDS) $(SLICE_ECO_VIEWS)/shaper_slice.gds,--gds $(gds))

# Routes against the kit ECO. Only the touched nets may differ, by any length, and no other net nor any
# supply may change at all. route_diff.py passes a net that the router moved without making it longer, so
# its count of such nets must read 0 too. The arguments are the DEF before and after, the touched-net
# report and the output stem.
metal_route_diff = $(PYTHON) scripts/route_diff.py --before $(1) --after $(2) --eco-nets $(3) --max-growth 0 \
	--json $(4).json > $(4).txt; status=$$?; cat $(4).txt; test $$status = 0 \
	&& { grep -q '^special nets compared: [0-9]*, wires changed: 0$$' $(4).txt \
		|| { echo "metal ECO routes: supply wires changed"; false; }; } \
	&& { grep -q '^nets the router moved to make way: 0;' $(4).txt \
		|| { echo "metal ECO routes: nets outside the change were moved"; false; }; } \
	&& echo "metal ECO routes: only the touched nets changed"

metal-eco-targets-slice: $(SLICE_METAL_ECO)/final.odb
	@$(call metal_route_diff,$(SLICE_ECO)/final.def,$(SLICE_METAL_ECO)/final.def,\
		$(SLICE_METAL_ECO)/reports/metal_eco_nets.rpt,$(SLICE_METAL_ECO)/route_changes)

metal-eco-targets-top: $(TOP_METAL_ECO)/final.odb
	@$(call metal_route_diff,$(TOP_ECO)/final.def,$(TOP_METAL_ECO)/final.def,\
		$(TOP_METAL_ECO)/reports/metal_eco_nets.rpt,$(TOP_METAL_ECO)/route_changes)

# Bad inputs, each of which must fail as its file says: a register clocked through a clock gate and a
# change that wants more XOR spares than the slice has, both on the kit ECO slice, and a net outside the
# change that the router moved without growing it
metal_eco_case = env PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(PNR_THREADS) PNR_SDC=$(PNR_SDC_shaper_slice) \
	PNR_HOOKS=$(PNR_HOOKS) PNR_IN=$(SLICE_ECO)/final.odb PNR_OUT=$(METAL_ECO_CASES)/$(1)/patched \
	PNR_REPORTS=$(METAL_ECO_CASES)/$(1)/reports METAL_ECO_WORK=$(METAL_ECO_CASES)/$(1) \
	METAL_ECO_START=$(SLICE_ECO)/final.odb METAL_ECO_CHANGE=tests/cases/metal_eco_$(1).tcl \
	METAL_ECO_HOOKS=$(METAL_ECO_HOOKS) $(PLACE_AND_ROUTE) -exit flow/slice/metal_eco.tcl \
	> $(METAL_ECO_CASES)/$(1).log 2>&1

check-metal-eco-cases: $(SLICE_ECO)/final.odb
	@rm -rf $(METAL_ECO_CASES)
	@mkdir -p $(METAL_ECO_CASES)
	! $(call metal_eco_case,gated_register)
	grep -q 'is clocked through ICG.*which no spare register shares' $(METAL_ECO_CASES)/gated_register.log
	! $(call metal_eco_case,xor_spares)
	grep -q 'gate x33: no free xor2 spare left' $(METAL_ECO_CASES)/xor_spares.log
	! ( $(call metal_route_diff,tests/cases/route_base.def,tests/cases/metal_eco_moved.def,\
		tests/cases/metal_eco_nets.rpt,$(METAL_ECO_CASES)/moved_net) ) > $(METAL_ECO_CASES)/moved_net.log 2>&1
	grep -q 'nets outside the change were moved' $(METAL_ECO_CASES)/moved_net.log
	@echo "metal ECO: the gated register, the spent XOR spares and the moved net fail as expected"
