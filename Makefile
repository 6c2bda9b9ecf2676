# Semporna-TM downlink QoS shaper: build, tests and sign-off

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all ci signoff clean

# A recipe that fails takes its target with it, so that a cut-off copy or a half-written database is never
# taken as built by the next make
.DELETE_ON_ERROR:

all: synth pnr

include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/sim.mk
include tools/checks.mk
include tools/eco.mk
include tools/metal_eco.mk
include tools/handoff.mk

# Continuous integration: the function checks, the flow at full size, equivalence and the floorplan check
ci:
	bash scripts/ci.sh

# Everything from a clean checkout, then the whole sign-off and our own checks: the slice first, since the top
# reads its views, then the kit-update ECO of both levels on the signed-off layouts. Every step runs even where
# one before it failed; the target fails at the end if any did, after printing each verdict.
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_JOBS="$(SIGNOFF_JOBS)" MAKE="$(MAKE)" bash scripts/signoff_all.sh

# The README's picture: the routed top from its merged GDS, the slices' cells and wires in it (active, M2, M3,
# and the top's M6 and M7)
doc/images/shaper_top_gds.png: $(BUILD)/shaper_top/final.gds scripts/gds_picture.py
	$(PYTHON) scripts/gds_picture.py $< $@ --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --width 800 \
		--show 60/0 --show 70/0 --show 30/0 --show 20/0 --show 11/0

clean:
	rm -rf $(BUILD)/*
