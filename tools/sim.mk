# Project tests of our own on the simulator; include from the project's root

SIMULATOR ?= poppy
BUILD ?= build

.PHONY: test-sram test-sram-kit

# The SRAM models: a write must clear bits
test-sram:
	@mkdir -p $(BUILD)/tests
	$(SIMULATOR) sim rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_256x32.sv sim/fakeram_256x128.sv \
		sim/fakeram_256x64.sv sim/fakeram7_256x32.sv tests/sram_model_tb.sv --top sram_model_tb --seed 1 \
		> $(BUILD)/tests/sram_model.log 2>&1 || { tail -20 $(BUILD)/tests/sram_model.log; exit 1; }
	grep -q 'SRAM MODEL PASS' $(BUILD)/tests/sram_model.log

# The same test on the kit's models must fail, because they OR each write into the old word
test-sram-kit:
	@mkdir -p $(BUILD)/tests
	! $(SIMULATOR) sim rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_256x32.sv \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v tests/sram_model_tb.sv --top sram_model_tb --seed 1 \
		> $(BUILD)/tests/sram_model_kit.log 2>&1
	grep -q 'SRAM MODEL FAIL' $(BUILD)/tests/sram_model_kit.log

# The testbench at other eligible-set sizes, on the bench file lists of both levels: make bench-range
# Each run takes one thread, RANGE_JOBS at a time. RANGE_TESTS replaces the tests of the design descriptions.
RANGE_SIZES ?= 24 32 40 64 96
RANGE_LEVELS ?= shaper_slice shaper_top
RANGE_JOBS ?= 3
RANGE_WORK ?= $(BUILD)/bench_range
RANGE_DEFINE ?= -D SHAPER_ELIGIBLE_ENTRIES=

.PHONY: bench-range bench-range-runs bench-range-cases

# The test lists are read from the design descriptions only when a bench-range target is asked for
ifneq ($(filter bench-range%,$(MAKECMDGOALS)),)
range_tests = $(or $(RANGE_TESTS),$(shell $(PYTHON) scripts/bench_range.py tests designs/$(1).json))
RANGE_LOGS := $(foreach level,$(RANGE_LEVELS),$(foreach size,$(RANGE_SIZES),\
	$(foreach test,$(call range_tests,$(level)),$(RANGE_WORK)/$(level)/$(size)/$(test).log)))

$(RANGE_WORK)/%/files.f: designs/%.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/bench_range.py files $< > $@

define range_run
$(RANGE_WORK)/$(1)/$(2)/$(3).log: $(RANGE_WORK)/$(1)/files.f $(SYNTH_WORK)/icg_model.sv FORCE
	@mkdir -p $$(@D)
	$(PYTHON) scripts/bench_range.py run --log $$@ -- $(SIMULATOR) sim -f $(RANGE_WORK)/$(1)/files.f $(SIM_MODELS) \
		$(SYNTH_WORK)/icg_model.sv --top shaper_tb --seed $(SEED) --threads 1 --build-threads 1 $(RANGE_DEFINE)$(2) +test=$(3)
endef
$(foreach level,$(RANGE_LEVELS),$(foreach size,$(RANGE_SIZES),$(foreach test,$(call range_tests,$(level)),\
	$(eval $(call range_run,$(level),$(size),$(test))))))
endif

bench-range-runs: $(RANGE_LOGS)

bench-range:
	$(MAKE) --no-print-directory -j$(RANGE_JOBS) bench-range-runs
	$(PYTHON) scripts/bench_range.py summary $(RANGE_LOGS)

# A run whose size never reaches the RTL, a test that fails and a run that never took place must each fail
bench-range-cases:
	@mkdir -p $(RANGE_WORK)/cases
	! $(MAKE) --no-print-directory bench-range RANGE_WORK=$(RANGE_WORK)/cases/define RANGE_LEVELS=shaper_top \
		RANGE_SIZES=64 RANGE_TESTS=bus RANGE_DEFINE='-D SHAPER_UNUSED=' > $(RANGE_WORK)/cases/define.log 2>&1
	grep -q 'built with 16 eligible entries, not 64' $(RANGE_WORK)/cases/define.log
	! $(MAKE) --no-print-directory bench-range RANGE_WORK=$(RANGE_WORK)/cases/unknown RANGE_LEVELS=shaper_top \
		RANGE_SIZES=96 RANGE_TESTS=nosuch > $(RANGE_WORK)/cases/unknown.log 2>&1
	grep -q 'BENCH FAIL nosuch' $(RANGE_WORK)/cases/unknown.log
	! $(PYTHON) scripts/bench_range.py summary $(RANGE_WORK)/cases/none/shaper_top/96/bus.log \
		> $(RANGE_WORK)/cases/missing.log 2>&1
	grep -q 'the run did not take place' $(RANGE_WORK)/cases/missing.log
	@echo "bench range: a lost size, a failing test and a missing run fail as expected"
