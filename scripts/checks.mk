CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/glc/base
PYTHON ?= python3

# netlists under check
RESET_X_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
SCAN_NETLIST ?= $(CHECKS_RESULTS)/3_place.v

.PHONY: reset-x-check reset-x-rtl scan-check

reset-x-rtl:
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py --out $(CHECKS_ROOT)/build/reset_x_rtl

reset-x-check: $(RESET_X_NETLIST)
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py --netlist $(RESET_X_NETLIST) --out $(CHECKS_ROOT)/build/reset_x

scan-check: $(SCAN_NETLIST)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py $(SCAN_NETLIST) --out $(CHECKS_ROOT)/build/scan_check

# placed netlist for the chain trace
$(CHECKS_RESULTS)/3_place.v: $(CHECKS_RESULTS)/3_place.odb
	echo 'read_db $<; write_verilog $@' > $@.tcl
	openroad -no_init -no_splash -exit $@.tcl
	rm -f $@.tcl

# manufacturability rule check of the routed block
RULE_CHECK_DB ?= $(CHECKS_RESULTS)/6_final.odb
RULE_CHECK_LEF ?= $(CHECKS_RESULTS)/glc.lef
RULE_CHECK_OUT = $(CHECKS_ROOT)/build/rule_check
OPENROAD_PYTHON = openroad -no_init -no_splash -python -exit

.PHONY: rule-check rule-check-cases

rule-check:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/rule_check.py --db $(RULE_CHECK_DB) --lef $(RULE_CHECK_LEF) \
	  --out $(RULE_CHECK_OUT)/rule_check.rpt

# one bad copy per rule, each caught on its own count
rule-check-cases:
	rm -rf $(RULE_CHECK_OUT)/cases
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/tests/cases/rule_check_bad.py generate --db $(RULE_CHECK_DB) \
	  --lef $(RULE_CHECK_LEF) --out $(RULE_CHECK_OUT)/cases
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/rule_check_bad.py verify --db $(RULE_CHECK_DB) \
	  --lef $(RULE_CHECK_LEF) --out $(RULE_CHECK_OUT)/cases
