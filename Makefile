SHELL := /bin/bash
NUM_CORES ?= 4
PYTHON ?= /usr/bin/python3
SIGNOFF := signoff run signoff/glc.toml

.PHONY: all model model-test bench mutants early floorplan-check ci signoff clean

all: place

include flow/flow.mk

# protocol models, outside ci
model:
	bash model/murphi/run.sh

# reference model
model-test:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

early: place-gp
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

floorplan-check: place-gp
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb

ci: model-test
	$(SIGNOFF) --only lock,design,bench --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) early floorplan-check

signoff:
	$(SIGNOFF) --out build/signoff/full

clean:
	rm -rf build/*
