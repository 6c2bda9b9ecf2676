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
include tools/eco.mk
include tools/handoff.mk

# Continuous integration: the function checks, the flow at full size, equivalence and the floorplan check
ci:
	bash scripts/ci.sh

# Everything from a clean checkout, then the whole sign-off and our own checks: the slice first, since the top
# reads its views, then the kit-update ECO of both levels on the signed-off layouts
signoff:
	$(MAKE) synth pnr-slice layout-top pin-files-signed
	signoff run signoff/shaper_slice.toml
	signoff run signoff/shaper_top.toml
	$(MAKE) eco-slice eco-top eco-targets pin-files
	signoff run signoff/shaper_slice_eco.toml
	signoff run signoff/shaper_top_eco.toml
	$(MAKE) checks check-flat-timing-eco

clean:
	rm -rf $(BUILD)/*
