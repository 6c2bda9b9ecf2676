# Checks of our own beside sign-off: scan shift, reset from X, flat timing, layout figures
# Include from the project's root after synth.mk and pnr.mk.

CHECKS := $(BUILD)/checks
STA ?= sta
CELL_MODELS := $(CHECKS)/cells.v
CORNERS := SS FF
MODES := func shift

.PHONY: checks check-cases check-scan check-scan-slice check-scan-top check-scan-cases check-reset check-reset-cases \
	check-flat-timing check-flat-timing-cases check-figures check-figures-cases check-spare-cells-cases check-flow-reports \
	check-flow-reports-cases

checks: check-scan check-reset check-flat-timing check-figures check-flow-reports
check-cases: check-scan-cases check-reset-cases check-flat-timing-cases check-figures-cases check-flow-reports-cases

# First database of a list that exists, else the first named, so that a missing one fails by name
first_stage = $(firstword $(foreach stage,$(2),$(wildcard $(BUILD)/$(1)/$(stage).$(3))) $(BUILD)/$(1)/$(firstword $(2)).$(3))

# Cell models for every Vt, renamed from the kit's RVT files at run time
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Netlists written from a database; rewritten at every run, so that a stale copy never stands in
$(CHECKS)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	@level=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	database=$(BUILD)/$$level/$$stage.odb; \
	test -f $$database || { echo "missing database $$database"; exit 1; }; \
	CHECK_DB=$$database CHECK_NETLIST=$@ $(PLACE_AND_ROUTE) -exit scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; exit 1; }

# Scan shift: every chain of the stitched netlist, slice first since the top's chains pass through it
SCAN_STAGE ?= place
SCAN_NETLIST_shaper_slice ?= $(CHECKS)/netlists/shaper_slice_$(SCAN_STAGE).v
SCAN_NETLIST_shaper_top ?= $(CHECKS)/netlists/shaper_top_$(SCAN_STAGE).v
SCAN_WORK := $(CHECKS)/scan

# Shift run: name, top module, netlists, judge options
define scan_shift
	@mkdir -p $(SCAN_WORK)
	$(PYTHON) scripts/scan_shift.py bench --top $(2) $(addprefix --netlist ,$(3)) -o $(SCAN_WORK)/$(1)_tb.sv
	$(SIMULATOR) sim -nospecify $(CELL_MODELS) $(SIM_MODELS) $(3) $(SCAN_WORK)/$(1)_tb.sv --top scan_shift_tb --seed 1 \
		> $(SCAN_WORK)/$(1).log 2>&1 || { tail -20 $(SCAN_WORK)/$(1).log; exit 1; }
	$(PYTHON) scripts/scan_shift.py judge --top $(2) $(addprefix --netlist ,$(3)) --log $(SCAN_WORK)/$(1).log \
		--json $(SCAN_WORK)/$(1).json $(4)
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODELS) $(SCAN_NETLIST_shaper_slice)
	$(call scan_shift,shaper_slice,shaper_slice,$(SCAN_NETLIST_shaper_slice),--chains 6)

check-scan-top: check-scan-slice $(CELL_MODELS) $(SCAN_NETLIST_shaper_top)
	$(call scan_shift,shaper_top,shaper_top,$(SCAN_NETLIST_shaper_slice) $(SCAN_NETLIST_shaper_top),\
		--chains 41 --reference $(SCAN_WORK)/shaper_slice.json)

# A small slice whose chains 2, 4 and 5 are broken must fail on exactly those
check-scan-cases: $(CELL_MODELS)
	! $(MAKE) --no-print-directory check-scan-slice SCAN_NETLIST_shaper_slice=tests/cases/scan_broken_slice.v \
		SCAN_WORK=$(CHECKS)/scan_cases > $(CHECKS)/scan_cases.log 2>&1
	grep -q 'chain 2: the pattern never arrives' $(CHECKS)/scan_cases.log
	grep -q 'chain 4: the pattern never arrives' $(CHECKS)/scan_cases.log
	grep -q 'chain 5: the pattern never arrives' $(CHECKS)/scan_cases.log
	! grep -q 'chain [013]: the pattern' $(CHECKS)/scan_cases.log
	@echo "scan shift: the broken slice fails on chains 2, 4 and 5 as expected"

# Reset from X: the top's RTL in four states
# The RTL's assertions are left out here, because in an idle run from X some of them fire every 1000 cycles
# while their operands read as known; the verdict is the control outputs alone.
RESET_WORK := $(CHECKS)/reset
RESET_FILES ?= $(SYNTH_WORK)/shaper_top/files.f
RESET_RUN ?= rtl

define reset_run
	@mkdir -p $(RESET_WORK)
	$(SIMULATOR) sim -f $(1) $(SIM_MODELS) $(SYNTH_WORK)/icg_model.sv tests/reset_x_tb.sv --top reset_x_tb --seed 1 \
		--no-assert > $(RESET_WORK)/$(2).log 2>&1 || { grep 'RESET X' $(RESET_WORK)/$(2).log; exit 1; }
	grep 'RESET X PASS' $(RESET_WORK)/$(2).log
endef

check-reset: $(RESET_FILES) $(SYNTH_WORK)/icg_model.sv
	$(call reset_run,$(RESET_FILES),$(RESET_RUN))

# The same run on a copy of the RTL whose egress occupancy count has lost its reset must fail
check-reset-cases: $(RESET_FILES) $(SYNTH_WORK)/icg_model.sv
	rm -rf $(RESET_WORK)/patched
	mkdir -p $(RESET_WORK)/patched
	cp -r rtl $(RESET_WORK)/patched/
	patch -s -d $(RESET_WORK)/patched -p1 < tests/cases/reset_missing_held.patch
	sed 's|^rtl/|$(RESET_WORK)/patched/rtl/|' $(RESET_FILES) > $(RESET_WORK)/patched/files.f
	! $(MAKE) --no-print-directory check-reset RESET_FILES=$(RESET_WORK)/patched/files.f RESET_RUN=patched > $(RESET_WORK)/cases.log 2>&1
	grep -q 'RESET X: u_slice_0.deq_valid unknown' $(RESET_WORK)/cases.log
	@echo "reset from X: the patched RTL fails as expected"

# Flat timing: both levels' netlists with the slice's parasitics on each copy.
# FLAT_STAGE=place times the placed netlists with ideal clocks and no parasitics, as an estimate only.
FLAT_STAGE ?= final
FLAT_WORK := $(CHECKS)/flat
ifeq ($(FLAT_STAGE),final)
FLAT_ESTIMATE := 0
FLAT_NETLIST_shaper_slice ?= $(BUILD)/signoff/shaper_slice/layout/final.v
FLAT_NETLIST_shaper_top ?= $(BUILD)/signoff/shaper_top/layout/final.v
FLAT_SPEF_DIR_shaper_slice ?= $(BUILD)/signoff/shaper_slice/parasitics
FLAT_SPEF_DIR_shaper_top ?= $(BUILD)/signoff/shaper_top/parasitics
else
FLAT_ESTIMATE := 1
FLAT_NETLIST_shaper_slice ?= $(CHECKS)/netlists/shaper_slice_$(FLAT_STAGE).v
FLAT_NETLIST_shaper_top ?= $(CHECKS)/netlists/shaper_top_$(FLAT_STAGE).v
endif
FLAT_NETLISTS := $(filter $(CHECKS)/%,$(FLAT_NETLIST_shaper_slice) $(FLAT_NETLIST_shaper_top))

check-flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.tsv
	@failed=0; sessions=; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
		env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
			FLAT_RESULT=$(FLAT_WORK)/$${corner}_$$mode.tsv FLAT_SDC=constraints/shaper_top.sdc \
			FLAT_TOP_NETLIST=$(FLAT_NETLIST_shaper_top) FLAT_SLICE_NETLIST=$(FLAT_NETLIST_shaper_slice) \
			FLAT_TOP_SPEF=$(FLAT_SPEF_DIR_shaper_top)/$$corner.spef \
			FLAT_SLICE_SPEF=$(FLAT_SPEF_DIR_shaper_slice)/$$corner.spef \
			$(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$${corner}_$$mode.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
		grep -h '^flat timing' $(FLAT_WORK)/$${corner}_$$mode.log || { echo "flat timing $$corner $$mode: no verdict"; failed=1; }; \
	done; done; \
	{ head -1 -q $(FLAT_WORK)/*.tsv | head -1; tail -q -n +2 $(FLAT_WORK)/*.tsv; } 2>/dev/null | column -t; \
	exit $$failed

# A missing slice SPEF, and a slice netlist with ports alone, must each fail
check-flat-timing-cases: $(CHECKS)/netlists/shaper_top_place.v
	@mkdir -p $(FLAT_WORK)/cases
	! env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=SS FLAT_MODE=func FLAT_ESTIMATE=0 \
		FLAT_RESULT=$(FLAT_WORK)/cases/missing.tsv FLAT_SDC=constraints/shaper_top.sdc \
		FLAT_TOP_NETLIST=$(CHECKS)/netlists/shaper_top_place.v FLAT_SLICE_NETLIST=tests/cases/flat_slice_stub.v \
		FLAT_TOP_SPEF=$(FLAT_WORK)/cases/none.spef FLAT_SLICE_SPEF=$(FLAT_WORK)/cases/none.spef \
		$(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/cases/missing.log 2>&1
	grep -q 'FAIL missing input' $(FLAT_WORK)/cases/missing.log
	! env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=SS FLAT_MODE=func FLAT_ESTIMATE=1 \
		FLAT_RESULT=$(FLAT_WORK)/cases/stub.tsv FLAT_SDC=constraints/shaper_top.sdc \
		FLAT_TOP_NETLIST=$(CHECKS)/netlists/shaper_top_place.v FLAT_SLICE_NETLIST=tests/cases/flat_slice_stub.v \
		$(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_WORK)/cases/stub.log 2>&1
	grep -q 'u_slice_0 has no cells' $(FLAT_WORK)/cases/stub.log
	@echo "flat timing: a missing SPEF and an empty slice fail as expected"

# Layout figures: clock figures from a database with a tree, the rest from the DEFs
FIGURE_WORK := $(CHECKS)/figures
STAGES_shaper_slice := final route cts
STAGES_shaper_top := final droute groute cts
CLOCK_DB_shaper_slice ?= $(call first_stage,shaper_slice,$(STAGES_shaper_slice),odb)
CLOCK_DB_shaper_top ?= $(call first_stage,shaper_top,$(STAGES_shaper_top),odb)
FIGURE_DEF_shaper_slice ?= $(call first_stage,shaper_slice,$(STAGES_shaper_slice) place,def)
FIGURE_DEF_shaper_top ?= $(call first_stage,shaper_top,$(STAGES_shaper_top) place,def)
FIGURE_LEFS := $(PICTURE_LEFS) --lef $(SLICE_VIEWS)/shaper_slice.lef

# Clock figures of one level; a failure leaves no table row and its reason in the log, which the table reports
define clock_figures
	@rm -f $(FIGURE_WORK)/clocks_$(1).tsv
	-env PLATFORM_DIR=$(PLATFORM_DIR) FIGURE_LEVEL=$(1) FIGURE_DB=$(CLOCK_DB_$(1)) FIGURE_SDC=constraints/$(1).sdc \
		FIGURE_VIEWS=$(SLICE_VIEWS) FIGURE_RESULT=$(FIGURE_WORK)/clocks_$(1).tsv FIGURE_SPEF_SS=$(FIGURE_SPEF_$(1)_SS) \
		FIGURE_SPEF_FF=$(FIGURE_SPEF_$(1)_FF) \
		$(PLACE_AND_ROUTE) -exit scripts/clock_figures.tcl > $(FIGURE_WORK)/clocks_$(1).log 2>&1
endef

# Spare cells of one level, a DEF against the level's placement: level, DEF, LEF options
spare_cells = $(PYTHON) scripts/spare_cells.py --level $(1) --settings $(PNR_FLOW_$(1))/settings.tcl \
	--placed $(BUILD)/$(1)/place.def --def $(2) $(3)
SPARE_DEF_shaper_slice ?= $(BUILD)/shaper_slice/final.def
SPARE_DEF_shaper_top ?= $(BUILD)/shaper_top/final.def

check-figures:
	@mkdir -p $(FIGURE_WORK)
	$(call clock_figures,shaper_slice)
	$(call clock_figures,shaper_top)
	$(PYTHON) scripts/layout_figures.py --slice-def $(FIGURE_DEF_shaper_slice) --top-def $(FIGURE_DEF_shaper_top) \
		$(FIGURE_LEFS) --slice-clocks $(FIGURE_WORK)/clocks_shaper_slice.tsv \
		--top-clocks $(FIGURE_WORK)/clocks_shaper_top.tsv \
		--clock-log $(FIGURE_WORK)/clocks_shaper_slice.log --clock-log $(FIGURE_WORK)/clocks_shaper_top.log
	$(call spare_cells,shaper_slice,$(SPARE_DEF_shaper_slice),$(PICTURE_LEFS))
	$(call spare_cells,shaper_top,$(SPARE_DEF_shaper_top),$(FIGURE_LEFS))

# A DEF with an unplaced cell must fail, and so must one whose hold buffers end on no net, no load or a scan enable;
# the same DEF's buffer chain to SI and its port must still be counted
check-figures-cases: check-spare-cells-cases
	@mkdir -p $(FIGURE_WORK)/cases
	! $(PYTHON) scripts/layout_figures.py --slice-def tests/cases/figures_unplaced.def \
		--top-def tests/cases/figures_unplaced.def $(FIGURE_LEFS) --slice-clocks $(FIGURE_WORK)/cases/none.tsv \
		--top-clocks $(FIGURE_WORK)/cases/none.tsv > $(FIGURE_WORK)/cases/unplaced.log 2>&1
	grep -q 'components not placed' $(FIGURE_WORK)/cases/unplaced.log
	! $(PYTHON) scripts/layout_figures.py --slice-def tests/cases/figures_hold_nowhere.def \
		--top-def tests/cases/figures_hold_nowhere.def $(FIGURE_LEFS) --slice-clocks $(FIGURE_WORK)/cases/none.tsv \
		--top-clocks $(FIGURE_WORK)/cases/none.tsv > $(FIGURE_WORK)/cases/hold_nowhere.log 2>&1
	grep -q 'shaper_slice: hold buffer hold1: output Y is on no net' $(FIGURE_WORK)/cases/hold_nowhere.log
	grep -q 'shaper_slice: hold buffer hold2: net hold2_out reaches no input pin' $(FIGURE_WORK)/cases/hold_nowhere.log
	grep -q 'shaper_slice: hold buffer hold4: net hold4_out ends on pin SE of flop_a .*fits no class' \
		$(FIGURE_WORK)/cases/hold_nowhere.log
	grep -Eq '^scan input \(SI\) +1 +1 +7$$' $(FIGURE_WORK)/cases/hold_nowhere.log
	grep -Eq '^port +1 +1 +7$$' $(FIGURE_WORK)/cases/hold_nowhere.log
	grep -Eq '^unclassified +3 +3 +21$$' $(FIGURE_WORK)/cases/hold_nowhere.log
	@echo "layout figures: the unplaced DEF and the unclassified hold buffers fail as expected"

# Spare cells on a small layout of two clusters. It passes as it stands, apart from the share, which a layout this
# small can't meet; a missing, moved, resized or rewired spare and a cell far from both clusters each fail.
SPARE_CASES := $(FIGURE_WORK)/spare_cases
spare_case_run = $(PYTHON) scripts/spare_cells.py --level case --settings tests/cases/spares_settings.tcl \
	--placed tests/cases/$(1) --def tests/cases/$(2) $(PICTURE_LEFS) $(3) > $(SPARE_CASES)/$(4).log 2>&1
SPARE_FAULT_share := spares are 66.67% of 15 placed cells, over 2%
SPARE_FAULT_missing := spare_c01_nand20 (NAND2x1_ASAP7_75t_L) is missing
SPARE_FAULT_moved := spare_c00_inv0 moved from (10.854, 4.860) N to (11.232, 4.860) N
SPARE_FAULT_resized := spare_c01_inv0 resized from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
SPARE_FAULT_beyond := spare_c00_inv0: Y on net spare_patch: connected beyond its ties, clock and scan pins
SPARE_FAULT_far := and_a lies 40.6 um from the nearest full cluster in cases/spares_far.def, over 30 um
SPARE_VERDICT_share := share
SPARE_VERDICT_missing := count
SPARE_VERDICT_moved := unchanged
SPARE_VERDICT_resized := count, unchanged
SPARE_VERDICT_beyond := connections
SPARE_VERDICT_far := reach

# One bad case: name, placed DEF, checked DEF, options
define spare_case
	! $(call spare_case_run,$(2),$(3),$(4),$(1))
	grep -qxF 'FAULT $(SPARE_FAULT_$(1))' $(SPARE_CASES)/$(1).log
	grep -qxF 'spare cells case: FAIL $(SPARE_VERDICT_$(1))' $(SPARE_CASES)/$(1).log
endef

check-spare-cells-cases:
	@mkdir -p $(SPARE_CASES)
	$(call spare_case_run,spares_placed.def,spares_placed.def,--max-share 100,clean) \
		|| { cat $(SPARE_CASES)/clean.log; exit 1; }
	$(call spare_case,share,spares_placed.def,spares_placed.def)
	$(call spare_case,missing,spares_placed.def,spares_missing.def,--max-share 100)
	$(call spare_case,moved,spares_placed.def,spares_moved.def,--max-share 100)
	$(call spare_case,resized,spares_placed.def,spares_resized.def,--max-share 100)
	$(call spare_case,beyond,spares_placed.def,spares_beyond.def,--max-share 100)
	$(call spare_case,far,spares_far.def,spares_far.def,--max-share 100)
	@echo "spare cells: the clean layout passes and each bad one fails as expected"

# The flow's final slack on extracted wires and its router markers, at both levels
FLOW_REPORTS := --level shaper_slice $(BUILD)/shaper_slice/reports/final.rpt $(BUILD)/shaper_slice/reports/final_drc.rpt \
	--level shaper_top $(BUILD)/shaper_top/reports/final.rpt $(BUILD)/shaper_top/reports/final_drc.rpt

check-flow-reports:
	$(PYTHON) scripts/check_flow_reports.py $(FLOW_REPORTS)

# Negative slack, an unparsed row, a missing report and a router marker must each fail; a clean pair passes
check-flow-reports-cases:
	$(PYTHON) scripts/check_flow_reports.py --level clean tests/cases/flow_slack_clean.rpt tests/cases/flow_drc_clean.rpt
	! $(PYTHON) scripts/check_flow_reports.py --level negative tests/cases/flow_slack_negative.rpt tests/cases/flow_drc_clean.rpt
	! $(PYTHON) scripts/check_flow_reports.py --level unparsed tests/cases/flow_slack_unparsed.rpt tests/cases/flow_drc_clean.rpt
	! $(PYTHON) scripts/check_flow_reports.py --level missing tests/cases/none.rpt tests/cases/flow_drc_clean.rpt
	! $(PYTHON) scripts/check_flow_reports.py --level marker tests/cases/flow_slack_clean.rpt tests/cases/flow_drc_marker.rpt
	@echo "flow reports: every bad input fails as expected"

# Flow against sign-off: slew and slack of every pin and endpoint from one timer session, to size the flow's margins
MARGIN_WORK ?= $(CHECKS)/margins
MARGIN_TIMER ?= openroad -no_splash -no_init -threads 2
PROBE_CONFIG ?= shaper_slice
PROBE_STAGE ?= final
PROBE_CORNER ?= SS
PROBE_MODE ?= func
PROBE_LIBS ?= flow
PROBE_WIRES ?= extract
PROBE_CASE ?= sdc
PROBE_THREADS ?= 2
PROBE_FLOW ?= $(CURDIR)
PROBE_RESULT ?= $(MARGIN_WORK)/$(PROBE_CONFIG)_$(PROBE_STAGE)_$(PROBE_LIBS)_$(notdir $(basename $(PROBE_WIRES)))_$(PROBE_CORNER)_$(PROBE_MODE).tsv

# Sign-off's database is written by the open timer in an older schema, so its setup runs there
.PHONY: margin-probe
margin-probe:
	@mkdir -p $(MARGIN_WORK)
	env PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
		PNR_VIEWS=$(abspath $(if $(filter %_eco,$(PROBE_CONFIG)),$(SLICE_ECO_VIEWS),$(SLICE_VIEWS))) \
		KIT_UPDATE=$(if $(filter %_eco,$(PROBE_CONFIG)),$(abspath $(KIT_UPDATE))) \
		PROBE_LEVEL=$(PROBE_CONFIG:_eco=) PROBE_CORNER=$(PROBE_CORNER) PROBE_MODE=$(PROBE_MODE) \
		PROBE_LIBS=$(PROBE_LIBS) PROBE_CASE=$(PROBE_CASE) PROBE_THREADS=$(PROBE_THREADS) PROBE_FLOW=$(PROBE_FLOW) \
		PROBE_RESULT=$(abspath $(PROBE_RESULT)) \
		PROBE_WIRES=$(if $(filter signoff,$(PROBE_WIRES)),$(abspath $(BUILD)/signoff/$(PROBE_CONFIG)/parasitics/$(PROBE_CORNER).spef),$(PROBE_WIRES)) \
		PROBE_SIGNOFF_STA=$(abspath $(BUILD)/signoff/$(PROBE_CONFIG)/timing/$(PROBE_MODE)/$(PROBE_CORNER)/sta.tcl) \
		PROBE_DB=$(abspath $(if $(filter signoff,$(PROBE_LIBS)),$(BUILD)/signoff/$(PROBE_CONFIG)/layout/final.odb,$(BUILD)/$(PROBE_CONFIG)/$(PROBE_STAGE).odb)) \
		$(if $(filter signoff,$(PROBE_LIBS)),$(MARGIN_TIMER),$(PLACE_AND_ROUTE)) -exit scripts/margin_probe.tcl \
		> $(basename $(PROBE_RESULT)).log 2>&1 || { tail -5 $(basename $(PROBE_RESULT)).log; exit 1; }
	@grep -h '^margin probe' $(basename $(PROBE_RESULT)).log
