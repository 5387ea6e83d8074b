SHELL := /bin/bash
NUM_CORES ?= 10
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
# The release is the base layers built from rtl/ to GDS, the views, the full
# sign-off and the project's checks on the base's layout; make fails when any
# of them fails.
GLC_RELEASE_CHECKS = CHECKS_RESULTS=$(GLC_RESULTS) RESET_X_NETLIST=$(GLC_RESULTS)/6_final.v \
  GLC_SPARE_DB=$(GLC_RESULTS)/6_final.odb GLC_SPARE_OPTIONS="--used $(GLC_ROOT)/eco/spares_used.txt"

signoff:
	$(MAKE) views
	$(MAKE) -k signoff-run release-checks

# the project's checks on the base's layout and its views
.PHONY: release-checks
release-checks:
	$(MAKE) -k figures picture trunk-picture spare-picture rule-check trunk-joins spares scan-check-final \
	  reset-x-check spine-check model-check abstract-compare via-enclosure $(GLC_RELEASE_CHECKS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full

clean:
	rm -rf build/*
