# Synthesis, equivalence and simulation commands; include from the project's root

SYNTHESIS ?= gatesyn
EQUIVALENCE ?= eqcheck
SIMULATOR ?= poppy
BUILD ?= build
PYTHON ?= python3

SYNTH_WORK := $(BUILD)/synth
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_LIB ?= $(BUILD)/shaper_slice/views/shaper_slice_SS.lib
EQCHECK_WALL_S ?= 3600

# Libraries as synthesis reads them, for the equivalence job
EQCHECK_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
	AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib \
	INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz \
	OA_SLVT_SS_nldm_211120.lib.gz,$(ASAP7_NLDM)/asap7sc7p5t_$(group)) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7_NLDM)/$(macro).lib)

.PHONY: synth synth-slice synth-top equiv-slice equiv-top sim

synth: synth-slice synth-top
synth-slice: $(BUILD)/shaper_slice/synth.v
synth-top: $(BUILD)/shaper_top/synth.v

# File lists come from the design descriptions.
$(SYNTH_WORK)/%/files.f: designs/%.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

SYNTH_FILES_shaper_slice ?= $(SYNTH_WORK)/shaper_slice/files.f
SYNTH_FILES_shaper_top ?= $(SYNTH_WORK)/shaper_top/files.f

# The top reads the slice's slow view, so the routed slice comes first. Taken only where it existed, the view
# gave a clean checkout another top netlist (29,240 cells against 29,310) and other pins. SLICE_LIB= leaves
# the slice a black box.
$(BUILD)/shaper_top/synth.v: SYNTH_SLICE_LIB = $(SLICE_LIB)
$(BUILD)/shaper_top/synth.v: $(SLICE_LIB)

define synth_rule
$(BUILD)/$(1)/synth.v: $(SYNTH_FILES_$(1)) $(wildcard rtl/*.sv) constraints/$(1).sdc tools/synth.tcl
	mkdir -p $(SYNTH_WORK)/$(1) $$(@D)
	$(SYNTHESIS) tools/synth.tcl $(1) $(SYNTH_WORK)/$(1) $(SYNTH_FILES_$(1)) $$(SYNTH_SLICE_LIB) \
		> $(SYNTH_WORK)/$(1)/synth.log 2>&1 || { tail -30 $(SYNTH_WORK)/$(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(SYNTH_WORK)/$(1)/synth.log || true
	cat $(SYNTH_WORK)/$(1)/synth_summary.txt
	$(SYNTHESIS) ref --top $(1) $$(addprefix --lib ,$(EQCHECK_LIBS) $$(SYNTH_SLICE_LIB)) \
		$(if $(filter shaper_top,$(1)),$$(if $$(SYNTH_SLICE_LIB),,--blackbox shaper_slice)) \
		--findings $(SYNTH_WORK)/$(1)/reference.findings -o $(SYNTH_WORK)/$(1)/reference.v \
		-f $(SYNTH_WORK)/$(1)/sources.f > $(SYNTH_WORK)/$(1)/reference.log 2>&1 \
		|| { tail -5 $(SYNTH_WORK)/$(1)/reference.log; exit 1; }
	cp $(SYNTH_WORK)/$(1)/synth.v $$@
endef
$(foreach level,shaper_slice shaper_top,$(eval $(call synth_rule,$(level))))

# Equivalence of the synthesized netlist with the RTL
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real folder with the inputs
# one level below. An x of the RTL must match exactly; where reference.findings names x, undriven, full_case or
# parallel_case and the check fails on it, EQCHECK_X=dont_care lets such an x take any value.
EQCHECK_X ?= free
equiv-slice: EQCHECK_CLOCKS = 'sched_clk'
equiv-top: EQCHECK_CLOCKS = 'sched_clk', 'bus_clk'
equiv-top: EQCHECK_EXTRA = control_rule: off
equiv-top: EQCHECK_SLICE_LIB = $(SLICE_LIB)
equiv-slice: $(BUILD)/shaper_slice/synth.v
	$(call run_eqcheck,shaper_slice)
equiv-top: $(BUILD)/shaper_top/synth.v
	$(call run_eqcheck,shaper_top)

comma := ,
define run_eqcheck
	set -e; \
	work=$$(readlink -f $(SYNTH_WORK))/$(1); \
	folder=$$work/eqcheck; \
	rm -rf $$folder; mkdir -p $$folder/in; \
	cp $$work/reference.v $$work/reference.v.boxes $$work/synth.v $$folder/in/; \
	cp -r $$work/stages $$folder/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQCHECK_LIBS) $(EQCHECK_SLICE_LIB),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQCHECK_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(if $(EQCHECK_EXTRA),echo "$(EQCHECK_EXTRA)";) \
	} > $$folder/job.yaml; \
	cd $$folder && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1 || { tail -5 verdict.txt; exit 1; }; \
	grep 'Verdict' verdict.txt
endef

# Equivalence of the layout's netlist with the RTL, in function: scan_en is held at 0 and the scan outputs are
# taken off both sides. Physical cells without logic are left out.
FINAL_NETLIST_shaper_slice ?= $(BUILD)/shaper_slice/final.v
FINAL_NETLIST_shaper_top ?= $(BUILD)/shaper_top/final.v
FINAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7_NLDM)/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7_NLDM)/$(macro).lib)
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL \
	$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

.PHONY: equiv-slice-final equiv-top-final
equiv-slice-final: EQCHECK_CLOCKS = 'sched_clk'
equiv-top-final: EQCHECK_CLOCKS = 'sched_clk', 'bus_clk'
equiv-top-final: EQCHECK_EXTRA = control_rule: off
equiv-top-final: EQCHECK_SLICE_LIB = $(SLICE_LIB)
equiv-slice-final: $(FINAL_NETLIST_shaper_slice)
	$(call run_eqcheck_final,shaper_slice,$<)
equiv-top-final: $(FINAL_NETLIST_shaper_top)
	$(call run_eqcheck_final,shaper_top,$<)

define run_eqcheck_final
	set -e; \
	work=$$(readlink -f $(SYNTH_WORK))/$(1); \
	folder=$$work/eqcheck_final; \
	rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(FINAL_LIBS) $(EQCHECK_SLICE_LIB)) \
		$(if $(filter shaper_top,$(1)),$(if $(EQCHECK_SLICE_LIB),,--blackbox shaper_slice)) \
		--remove-port scan_out -o $$folder/in/reference.v -f $$work/sources.f > $$folder/reference.log 2>&1 \
		|| { tail -5 $$folder/reference.log; exit 1; }; \
	$(PYTHON) tools/drop_ports.py $(2) $(1) scan_out > $$folder/in/final.v; \
	cp -r $$work/stages $$folder/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(FINAL_LIBS) $(EQCHECK_SLICE_LIB),'$(abspath $(lib))'))]"; \
	  echo "ignored_cells: [$(subst $() ,$(comma) ,$(foreach cell,$(PHYSICAL_CELLS),'$(cell)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQCHECK_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(if $(EQCHECK_EXTRA),echo "$(EQCHECK_EXTRA)";) \
	} > $$folder/job.yaml; \
	cd $$folder && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1 || { tail -5 verdict.txt; exit 1; }; \
	grep 'Verdict' verdict.txt
endef

# The testbench on the RTL, one test a run: make sim TEST=workload
TEST ?= workload
SEED ?= 1
SIM_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
sim: $(SYNTH_WORK)/shaper_top/files.f $(SYNTH_WORK)/icg_model.sv
	$(SIMULATOR) sim -f $< $(SIM_MODELS) $(SYNTH_WORK)/icg_model.sv -f tb/files.f --top shaper_tb --seed $(SEED) +test=$(TEST)

# The kit ships its clock gate's model for RVT only, so the simulator gets a plain one for the LVT cell.
$(SYNTH_WORK)/icg_model.sv:
	mkdir -p $(@D)
	printf '%s\n' \
		'module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
		'  logic open;' \
		'  always_latch if (!CLK) open = ENA | SE;' \
		'  assign GCLK = CLK & open;' \
		'endmodule' > $@
