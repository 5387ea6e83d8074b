# power estimate of a placed database (default: the tree stage's) at TT on the
# workload's activity, corrected by the offset measured on release 1.3: run
# r19's tree database gave 84.563 mW with this estimate, and its sign-off
# 85.213 mW (runs/r19_power_calibration.txt)
POWER_ESTIMATE_DB ?= $(GLC_RESULTS)/4_cts.odb
POWER_ESTIMATE_OUT ?= build/power_estimate
POWER_ESTIMATE_OFFSET_MW ?= 0.650
GLC_POWER_PYTHON = openroad -no_init -no_splash -python -exit

# Sign-off's power check writes the workload's activity for the database's
# netlist and then stops at extraction, since nothing is routed. Any other
# outcome fails the estimate.
.PHONY: power-estimate power-estimate-cases
power-estimate:
	rm -rf $(POWER_ESTIMATE_OUT) && mkdir -p $(POWER_ESTIMATE_OUT)
	$(GLC_POWER_PYTHON) scripts/power_estimate_db.py --db $(POWER_ESTIMATE_DB) --out $(POWER_ESTIMATE_OUT)/estimate.odb
	signoff run signoff/glc_estimate.toml -D db=$(POWER_ESTIMATE_OUT)/estimate.odb --only power \
	  --out $(POWER_ESTIMATE_OUT)/signoff > $(POWER_ESTIMATE_OUT)/signoff.log 2>&1 || true
	grep -q 'error run: extraction found no routed net' $(POWER_ESTIMATE_OUT)/signoff.log \
	  || { cat $(POWER_ESTIMATE_OUT)/signoff.log; echo "power-estimate: sign-off's power check did not stop at extraction"; false; }
	test -s $(POWER_ESTIMATE_OUT)/signoff/activity/activity.tcl
	GLC_POWER_DB=$(POWER_ESTIMATE_OUT)/estimate.odb GLC_POWER_ACTIVITY=$(POWER_ESTIMATE_OUT)/signoff/activity/activity.tcl \
	  GLC_POWER_LIMITS=signoff/glc.limits.toml GLC_POWER_OUT=$(POWER_ESTIMATE_OUT)/estimate.rpt \
	  GLC_POWER_OFFSET=$(POWER_ESTIMATE_OFFSET_MW) \
	  openroad -no_splash -threads 4 -exit scripts/power_estimate.tcl > $(POWER_ESTIMATE_OUT)/estimate.log 2>&1 \
	  || { tail -5 $(POWER_ESTIMATE_OUT)/estimate.log; false; }
	grep '^power_estimate:' $(POWER_ESTIMATE_OUT)/estimate.log

# the estimate on bad inputs: a missing database, and an activity file that
# names no pin of the database; each must fail
POWER_CASES_OUT = build/power_estimate_cases
power-estimate-cases:
	rm -rf $(POWER_CASES_OUT) && mkdir -p $(POWER_CASES_OUT)
	! $(MAKE) --no-print-directory power-estimate POWER_ESTIMATE_DB=$(POWER_CASES_OUT)/missing.odb \
	  POWER_ESTIMATE_OUT=$(POWER_CASES_OUT)/missing > $(POWER_CASES_OUT)/missing.log 2>&1
	echo 'set "::so::activity(no_such_pin)" {1e9 0.5}' > $(POWER_CASES_OUT)/foreign.tcl
	! GLC_POWER_DB=$(POWER_ESTIMATE_DB) GLC_POWER_ACTIVITY=$(POWER_CASES_OUT)/foreign.tcl \
	  GLC_POWER_LIMITS=signoff/glc.limits.toml GLC_POWER_OUT=$(POWER_CASES_OUT)/foreign.rpt \
	  openroad -no_splash -threads 4 -exit scripts/power_estimate.tcl > $(POWER_CASES_OUT)/foreign.log 2>&1
	grep -q 'no pin of the database' $(POWER_CASES_OUT)/foreign.log
	@echo "power-estimate-cases: both bad inputs failed"
