SHELL := /bin/bash
NUM_CORES ?= 4
PYTHON ?= /usr/bin/python3
SIGNOFF := signoff run signoff/glc.toml

.PHONY: all model model-test bench mutants early ci ci-function ci-flow signoff signoff-run clean

all: place

include flow/flow.mk
include flow/views.mk
include flow/eco.mk
-include scripts/checks.mk
include scripts/power.mk

# protocol models, outside ci
model:
	bash model/murphi/run.sh

# reference model
model-test:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/mutants

early: global_place
	$(SIGNOFF) --early $(GLC_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# ci runs the function checks beside the flow
ci-function: model-test reset-x-rtl
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
	$(MAKE) --no-print-directory term-mutants term-mutants-cases NUM_CORES=4

ci-flow: flow-ci
	$(MAKE) early
	$(MAKE) vt-swap-check

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

# sign-off from a clean checkout
# The released layout is release 1.2's base layers with the metal-only change
# of eco/decode_hold (release 1.3). make signoff builds the base from base/rtl,
# holds it to release 1.2's (base-check, inside the ECO stage), makes the
# change, checks that its patched RTL is rtl/, builds the views from the changed
# layout, and runs the release configuration's sign-off and every project check
# on the changed layout; make fails when any of them fails.
GLC_RELEASE_ECO = eco/decode_hold
GLC_RELEASE_RESULTS = $(GLC_WORK)/results/asap7/glc/eco_decode_hold
SIGNOFF_RELEASE := signoff run signoff/glc_eco_decode_hold.toml
GLC_FINAL_NETLIST = $(GLC_RELEASE_RESULTS)/6_final.v
GLC_RELEASE_CHECKS = CHECKS_RESULTS=$(GLC_RELEASE_RESULTS) RESET_X_NETLIST=$(GLC_FINAL_NETLIST) \
  FIGURES_FLOORPLAN=$(GLC_RESULTS)/2_floorplan.odb GLC_SPARE_DB=$(GLC_RELEASE_RESULTS)/6_final.odb \
  GLC_SPARE_OPTIONS="--used $(GLC_ROOT)/eco/spares_used.txt"

signoff:
	$(MAKE) eco-metal ECO=$(GLC_RELEASE_ECO)
	$(MAKE) product-patch-check spares-used-check
	$(MAKE) views-build GLC_VIEW_DB=$(GLC_RELEASE_RESULTS)/6_final.odb
	$(MAKE) -k signoff-run release-checks

# the project's checks on the changed layout and its views
.PHONY: release-checks
release-checks:
	$(MAKE) -k figures picture trunk-picture spare-picture rule-check trunk-joins spares scan-check-final \
	  reset-x-check spine-check model-check abstract-compare $(GLC_RELEASE_CHECKS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	$(SIGNOFF_RELEASE) $(SIGNOFF_ARGS) --out build/signoff/full

clean:
	rm -rf build/*
