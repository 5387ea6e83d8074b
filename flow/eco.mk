# metal-only ECO on the base's final database
# make eco-metal ECO=eco/NAME, where the folder holds change.eco, rtl.patch (a
# patch of rtl/ for patch -p1 from the repository root, empty when the function
# does not change) and optionally tb.patch (a patch of tb/). rtl/ and tb/ are
# never edited for a change, since the base manifest hashes rtl/: the patches
# go to a copy in build/eco/NAME. The base is built first and read only; the
# ECO is the flow variant eco_NAME (a folder name's own eco_ prefix is not
# repeated).
ECO ?=
GLC_ECO_DIR = $(abspath $(ECO))
GLC_ECO_NAME = $(patsubst eco_%,%,$(notdir $(GLC_ECO_DIR)))
GLC_ECO_VARIANT = eco_$(GLC_ECO_NAME)
GLC_ECO_RESULTS = $(GLC_WORK)/results/asap7/glc/$(GLC_ECO_VARIANT)
GLC_ECO_BUILD = $(GLC_ROOT)/build/eco/$(GLC_ECO_NAME)
GLC_ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) $(filter-out GLC_RTL=%,$(GLC_ORFS_VARS)) \
  FLOW_VARIANT=$(GLC_ECO_VARIANT)
GLC_ECO_PYTHON = openroad -no_init -no_splash -python -exit

# the patched copy, synthesised with the base's settings
GLC_ECO_TB = $(sort $(shell find $(GLC_ROOT)/tb -type f))
GLC_ECO_SYNTH_INPUTS = $(GLC_STAMPS)/synth $(GLC_RTL_USED) $(GLC_ECO_TB) $(GLC_ECO_DIR)/rtl.patch \
  $(wildcard $(GLC_ECO_DIR)/tb.patch) $(GLC_ROOT)/design.json $(GLC_SCRIPTS)/eco_metal_design.py

define glc_eco_synth
rm -rf $(GLC_ECO_BUILD)/rtl $(GLC_ECO_BUILD)/tb && mkdir -p $(GLC_ECO_BUILD)/rtl && \
cp $(GLC_RTL_USED) $(GLC_ECO_BUILD)/rtl && cp -r $(GLC_ROOT)/tb $(GLC_ECO_BUILD)/tb && \
{ [ ! -s $(GLC_ECO_DIR)/rtl.patch ] || patch -p1 --no-backup-if-mismatch -d $(GLC_ECO_BUILD) < $(GLC_ECO_DIR)/rtl.patch; } && \
{ [ ! -f $(GLC_ECO_DIR)/tb.patch ] || patch -p1 --no-backup-if-mismatch -d $(GLC_ECO_BUILD) < $(GLC_ECO_DIR)/tb.patch; } && \
$(PYTHON) $(GLC_SCRIPTS)/eco_metal_design.py $(GLC_ROOT) $(GLC_ECO_BUILD) $(GLC_ECO_BUILD)/design.json && \
$(GLC_ECO_ORFS) GLC_RTL="$(GLC_ECO_BUILD)/rtl/*.sv" do-yosys-canonicalize do-yosys
endef

# the change on a copy of the base, routed by the flow's own route step
# Only the layout files of the variant are cleared: its synthesis results
# (1_*) are the ECO's netlist.
# The stage first holds the base to the release's manifest (base-check); a
# base that differs stops it. The change file names the base's hash as well.
# The apply step writes the copy with the change made as the route step's
# input (5_1_grt.odb). The route step's hook then puts back the spine
# obstructions and refuses a database in which any other net lacks wiring.
# eco_metal_route.sh runs both, again when the router stops on a pin without
# an access point.
# Fill, the final report and the GDS follow as in the base, and the result is
# compared with the base, checked against the manufacturability rules and timed.
GLC_ECO_METAL_INPUTS = $(GLC_STAMPS)/final $(GLC_STAMPS)/$(GLC_ECO_VARIANT)_synth $(GLC_ECO_DIR)/change.eco \
  $(wildcard $(GLC_ECO_DIR)/access.txt) \
  $(wildcard $(GLC_ECO_DIR)/timing.txt) $(GLC_ROOT)/eco/spares_used.txt $(GLC_BASE_MANIFEST) \
  $(GLC_ROOT)/scripts/base_check.py \
  $(addprefix $(GLC_SCRIPTS)/,eco_metal_apply.tcl eco_metal_route.sh eco_metal_route_pre.tcl eco_metal_fill.py eco_metal_timing.tcl \
  eco_metal_timing.sh view_libraries.tcl rules.tcl \
  release_tracks.tcl final_pre.tcl abstract.py) \
  $(addprefix $(GLC_ROOT)/scripts/,eco_wiring_compare.py rule_check.py trunk_joins.py)
GLC_ECO_LOGS = $(GLC_WORK)/logs/asap7/glc/$(GLC_ECO_VARIANT)

define glc_eco_metal
rm -rf $(GLC_ECO_RESULTS)/5_* $(GLC_ECO_RESULTS)/6_* $(GLC_ECO_LOGS)/5_* $(GLC_ECO_LOGS)/6_* \
  $(GLC_ECO_LOGS)/eco_metal.log $(GLC_ECO_BUILD)/checks && \
mkdir -p $(GLC_ECO_RESULTS) $(GLC_ECO_LOGS) $(GLC_ECO_BUILD)/checks && \
{ $(GLC_BASE_CHECK) && \
  cp $(GLC_RESULTS)/6_final.odb $(GLC_ECO_RESULTS)/5_0_eco_base.odb && \
  cp $(GLC_RESULTS)/6_final.sdc $(GLC_ECO_RESULTS)/5_0_eco_base.sdc && \
  cp $(GLC_RESULTS)/6_final.spef $(GLC_ECO_RESULTS)/5_0_eco_base.spef && \
  cp $(GLC_RESULTS)/6_final.sdc $(GLC_ECO_RESULTS)/5_1_grt.sdc && \
  FLOW_HOME=$(FLOW_HOME) $(GLC_SCRIPTS)/eco_metal_timing.sh before $(GLC_ECO_RESULTS)/5_0_eco_base.odb $(GLC_SDC_USED) $(GLC_ECO_LOGS) \
    "$(wildcard $(GLC_ECO_DIR)/timing.txt)" > $(GLC_ECO_LOGS)/eco_timing_before.txt && \
  $(GLC_SCRIPTS)/eco_metal_route.sh $(GLC_ECO_RESULTS) $(GLC_ECO_LOGS) $(GLC_ROOT) $(GLC_ECO_DIR)/change.eco \
    $(GLC_ECO_ORFS) && \
  $(GLC_ECO_ORFS) do-5_3_fillcell && \
  $(GLC_ECO_ORFS) run RUN_SCRIPT=$(GLC_SCRIPTS)/eco_metal_fill.py RUN_LOG_NAME_STEM=5_3_eco_fill \
    GLC_ECO_BASE=$(GLC_RESULTS)/6_final.odb && \
  $(GLC_ECO_ORFS) do-5_route do-5_route.sdc do-finish do-gds && \
  FLOW_HOME=$(FLOW_HOME) $(GLC_SCRIPTS)/eco_metal_timing.sh after $(GLC_ECO_RESULTS)/6_final.odb $(GLC_SDC_USED) $(GLC_ECO_LOGS) \
    "$(wildcard $(GLC_ECO_DIR)/timing.txt)" --check > $(GLC_ECO_LOGS)/eco_timing_after.txt && \
  $(GLC_ECO_PYTHON) $(GLC_ROOT)/scripts/eco_wiring_compare.py --base $(GLC_RESULTS)/6_final.odb \
    --eco $(GLC_ECO_RESULTS)/6_final.odb --rerouted $(GLC_ECO_RESULTS)/5_1_eco_rerouted.txt \
    --out $(GLC_ECO_BUILD)/checks/wiring_compare.rpt && \
  $(GLC_ECO_PYTHON) $(GLC_SCRIPTS)/abstract.py --db $(GLC_ECO_RESULTS)/6_final.odb \
    --out $(GLC_ECO_BUILD)/checks/glc.lef && \
  $(GLC_ECO_PYTHON) $(GLC_ROOT)/scripts/rule_check.py --db $(GLC_ECO_RESULTS)/6_final.odb \
    --lef $(GLC_ECO_BUILD)/checks/glc.lef --out $(GLC_ECO_BUILD)/checks/rule_check.rpt && \
  $(GLC_ECO_PYTHON) $(GLC_ROOT)/scripts/trunk_joins.py --db $(GLC_ECO_RESULTS)/6_final.odb \
    --out $(GLC_ECO_BUILD)/checks/trunk_joins.rpt; \
} > $(GLC_ECO_LOGS)/eco_metal.log 2>&1 || { tail -n 40 $(GLC_ECO_LOGS)/eco_metal.log; false; }
endef

# what the stage did, from its logs
define glc_eco_summary
cd $(GLC_ECO_LOGS) && grep -h "^base_check" eco_metal.log && grep -h "^eco_metal" 5_1_eco_apply.log 5_2_route.log eco_metal.log && \
grep -h -E "Number of violations|^Took [0-9]+ seconds: detailed_route" 5_2_route.log && \
grep -h -v ": point" eco_timing_before.txt eco_timing_after.txt && \
grep -h -E "^(result|counts|  [a-z].*  +[0-9]+$$)" $(GLC_ECO_BUILD)/checks/rule_check.rpt && \
grep -h -E "^(trunk nets|groups|  not allowed)" $(GLC_ECO_BUILD)/checks/trunk_joins.rpt && \
grep -v "^  " $(GLC_ECO_BUILD)/checks/wiring_compare.rpt
endef

.PHONY: eco-metal eco-metal-ready eco-metal-summary

# the change's files and the base manifest, before hours of base build
eco-metal-ready:
	@if [ -z "$(ECO)" ] || [ ! -f $(GLC_ECO_DIR)/change.eco ] || [ ! -f $(GLC_ECO_DIR)/rtl.patch ]; then \
	  echo "eco-metal: ECO=DIR must name a folder with change.eco and rtl.patch" >&2; exit 1; fi
	@if [ ! -f $(GLC_BASE_MANIFEST) ]; then \
	  echo "eco-metal: FAIL no base manifest $(GLC_BASE_MANIFEST); make base-manifest writes it from the release run" >&2; \
	  exit 1; fi

eco-metal: eco-metal-ready final
	$(call glc_stage_command,$(GLC_ECO_VARIANT)_synth,$(GLC_ECO_SYNTH_INPUTS),$(glc_eco_synth))
	$(call glc_stage_command,$(GLC_ECO_VARIANT)_metal,$(GLC_ECO_METAL_INPUTS),$(glc_eco_metal))
	@$(MAKE) --no-print-directory eco-metal-summary ECO=$(ECO)

eco-metal-summary:
	@$(glc_eco_summary)

# three bad copies of the base (a trunk net, a supply wire, a moved filler),
# each of which must fail the wiring comparison
GLC_ECO_CASES = $(GLC_ROOT)/build/eco/compare_cases

.PHONY: eco-wiring-compare-cases
eco-wiring-compare-cases:
	rm -rf $(GLC_ECO_CASES)
	$(GLC_ECO_PYTHON) $(GLC_ROOT)/tests/cases/eco_wiring_compare_bad.py generate --db $(GLC_RESULTS)/6_final.odb \
	  --out $(GLC_ECO_CASES)
	$(PYTHON) $(GLC_ROOT)/tests/cases/eco_wiring_compare_bad.py verify --db $(GLC_RESULTS)/6_final.odb \
	  --out $(GLC_ECO_CASES)

# each change file in tests/cases/eco_change_bad must stop the apply step with
# the message on its "# expected:" line, on a base copy with spare modules 0
# and 1, the second one in use (tests/cases/eco_change_bad.py). @BASE@ stands for
# the copy's digest (the SHA-256 of its DEF), and spares_used.txt there records spare_0_nor2 as taken by
# another change.
GLC_ECO_CHANGE_CASES = $(GLC_ROOT)/tests/cases/eco_change_bad
GLC_ECO_CASES_RESULTS = $(GLC_WORK)/results/asap7/glc/eco_cases
GLC_ECO_CASES_LOGS = $(GLC_WORK)/logs/asap7/glc/eco_cases

.PHONY: eco-change-cases
eco-change-cases:
	rm -rf $(GLC_ECO_CASES_RESULTS) $(GLC_ECO_CASES_LOGS)
	mkdir -p $(GLC_ECO_CASES_RESULTS) $(GLC_ECO_CASES_LOGS)
	$(GLC_ECO_PYTHON) $(GLC_ECO_CHANGE_CASES).py $(GLC_RESULTS)/6_final.odb $(GLC_ECO_CASES_RESULTS)/5_0_eco_base.odb
	cp $(GLC_RESULTS)/6_final.sdc $(GLC_ECO_CASES_RESULTS)/5_0_eco_base.sdc
	status=0; hash=$$(cat $(GLC_ECO_CASES_RESULTS)/5_0_eco_base.odb.digest); \
	for case in $(GLC_ECO_CHANGE_CASES)/*.eco; do \
	  name=$$(basename $$case .eco); \
	  change=$(GLC_ECO_CASES_RESULTS)/$$name.eco; sed "s/@BASE@/$$hash/" $$case > $$change; \
	  expected=$$(sed -n 's/^# expected: //p' $$case); \
	  if $(GLC_ORFS) FLOW_VARIANT=eco_cases run RUN_SCRIPT=$(GLC_SCRIPTS)/eco_metal_apply.tcl RUN_LOG_NAME_STEM=$$name \
	    GLC_ECO_CHANGE=$$change GLC_ECO_USED=$(GLC_ECO_CHANGE_CASES)/spares_used.txt GLC_ECO_NAME=cases > /dev/null 2>&1; then \
	    echo "eco-change-cases: $$name was applied"; status=1; \
	  elif ! grep -q -F "$$expected" $(GLC_ECO_CASES_LOGS)/$$name.log; then \
	    echo "eco-change-cases: $$name failed without \"$$expected\""; status=1; \
	  else \
	    echo "eco-change-cases: $$name failed as it must"; \
	  fi; \
	done; \
	exit $$status

# scan, reset and spares on the ECO's result
# Sign-off compares the function with scan held off, so the chains and the
# four-state reset are simulated on the changed netlist, and the spares taken
# into use are listed.
.PHONY: eco-metal-checks
eco-metal-checks:
	$(PYTHON) $(GLC_ROOT)/scripts/scan_shift_check.py --odb $(GLC_ECO_RESULTS)/6_final.odb \
	  --spef $(GLC_ECO_RESULTS)/6_final.spef --out $(GLC_ECO_BUILD)/checks/scan
	$(PYTHON) $(GLC_ROOT)/scripts/reset_x_check.py --netlist $(GLC_ECO_RESULTS)/6_final.v \
	  --out $(GLC_ECO_BUILD)/checks/reset_x
	$(GLC_ECO_PYTHON) $(GLC_ROOT)/scripts/spare_check.py --db $(GLC_ECO_RESULTS)/6_final.odb --allow-used \
	  --out $(GLC_ECO_BUILD)/checks/spares.rpt

# the stage's own timing check on two bad inputs, each of which must fail it: a
# SPEF with the net into a DECODE_CYCLES register at 2 pF (setup misses at SS)
# and a database that does not exist (no session ends)
GLC_ECO_TIMING_CASES = $(GLC_ROOT)/build/eco/timing_cases
.PHONY: eco-timing-cases
eco-timing-cases:
	rm -rf $(GLC_ECO_TIMING_CASES) && mkdir -p $(GLC_ECO_TIMING_CASES)
	$(PYTHON) $(GLC_ROOT)/tests/cases/eco_timing_bad.py $(GLC_RESULTS)/6_final.odb 'ring_node.counts[1]/D' \
	  $(GLC_ECO_TIMING_CASES)
	status=0; \
	for case in slow:"FAIL setup" missing:"a session failed"; do \
	  name=$${case%%:*}; says=$${case#*:}; \
	  FLOW_HOME=$(FLOW_HOME) $(GLC_SCRIPTS)/eco_metal_timing.sh $$name $(GLC_ECO_TIMING_CASES)/$$name.odb \
	    $(GLC_SDC_USED) $(GLC_ECO_TIMING_CASES) "" --check > $(GLC_ECO_TIMING_CASES)/$$name.log 2>&1; \
	  got=$$?; \
	  if [ $$got = 1 ] && grep -q "$$says" $(GLC_ECO_TIMING_CASES)/$$name.log; then \
	    echo "eco-timing-cases: $$name failed as it must"; \
	  else \
	    echo "eco-timing-cases: $$name gave exit $$got without \"$$says\""; status=1; \
	  fi; \
	done; \
	exit $$status

# the layers on which a change altered wiring, for the integration notes
.PHONY: eco-layers
eco-layers:
	$(GLC_ECO_PYTHON) $(GLC_ROOT)/scripts/eco_layers.py --base $(GLC_RESULTS)/6_final.odb \
	  --eco $(GLC_ECO_RESULTS)/6_final.odb --rerouted $(GLC_ECO_RESULTS)/5_1_eco_rerouted.txt \
	  --out $(GLC_ECO_BUILD)/checks/layers.rpt
