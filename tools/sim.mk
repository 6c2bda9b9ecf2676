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
