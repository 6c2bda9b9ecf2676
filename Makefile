# Semporna-TM downlink QoS shaper: build, tests and sign-off

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all ci signoff clean

all: synth pnr

include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/sim.mk
include tools/checks.mk

# Continuous integration: the function checks, the flow at full size, equivalence and the floorplan check
ci:
	bash scripts/ci.sh

# Everything from a clean checkout, then the whole sign-off and our own checks: the slice first, since the top
# reads its views
signoff:
	$(MAKE) synth pnr-slice
	signoff run signoff/shaper_slice.toml
	$(MAKE) layout-top
	signoff run signoff/shaper_top.toml
	$(MAKE) checks

clean:
	rm -rf $(BUILD)/*
