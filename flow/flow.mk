GLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
# release thread count, held by the base manifest, since it can move the results
NUM_CORES ?= 10
GLC_WORK ?= $(GLC_ROOT)/build/flow
GLC_RESULTS = $(GLC_WORK)/results/asap7/glc/base
GLC_STAMPS = $(GLC_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, which leaves DFFHQNx1 for every flop.
GLC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# base layers from the product RTL
GLC_RTL ?= $(GLC_ROOT)/rtl/*.sv

GLC_ORFS_VARS = DESIGN_CONFIG=$(GLC_ROOT)/flow/config.mk WORK_HOME=$(GLC_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(GLC_DONT_USE)" GLC_RTL="$(GLC_RTL)" $(if $(GLC_SDC),GLC_SDC=$(GLC_SDC))
# the flow's own targets run one at a time, also under make -j
GLC_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) $(GLC_ORFS_VARS)

GLC_SDC_USED = $(if $(GLC_SDC),$(GLC_SDC),$(GLC_ROOT)/constraints/glc.sdc)
GLC_RTL_USED = $(sort $(wildcard $(GLC_RTL)))
GLC_SCRIPTS = $(GLC_ROOT)/flow/scripts

# stage inputs
# A stage reruns when the hash of its inputs' contents, the command-line
# settings and the previous stage's stamp differs from its own stamp.
GLC_SYNTH_INPUTS = $(GLC_RTL_USED) $(GLC_SDC_USED) $(GLC_ROOT)/flow/config.mk
GLC_FLOORPLAN_INPUTS = $(GLC_STAMPS)/synth $(GLC_ROOT)/flow/pin_order.txt \
  $(addprefix $(GLC_SCRIPTS)/,floorplan.tcl rules.tcl scan_swap.tcl macros.tcl banks.tcl pins.tcl pdn.tcl pdn_post.tcl)
GLC_GLOBAL_PLACE_INPUTS = $(GLC_STAMPS)/floorplan $(addprefix $(GLC_SCRIPTS)/,rules.tcl global_place_post.tcl \
  scan_stitch.tcl spares.tcl)
GLC_PLACE_INPUTS = $(GLC_STAMPS)/global_place $(GLC_SCRIPTS)/rules.tcl

# run a stage: name, inputs, ORFS targets (glc_stage) or a command
# (glc_stage_command)
define glc_stage
$(call glc_stage_command,$(1),$(2),$(GLC_ORFS) $(3))
endef

define glc_stage_command
	@mkdir -p $(GLC_STAMPS)
	@hash=$$( { echo '$(GLC_ORFS_VARS)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(GLC_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(GLC_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(3) && echo $$hash > $(GLC_STAMPS)/$(1) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan global_place place cts flow-ci flow-check

synth:
	$(call glc_stage,synth,$(GLC_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call glc_stage,floorplan,$(GLC_FLOORPLAN_INPUTS),do-floorplan)

global_place: floorplan
	$(call glc_stage,global_place,$(GLC_GLOBAL_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call glc_stage,place,$(GLC_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

GLC_CTS_INPUTS = $(GLC_STAMPS)/place $(GLC_SDC_USED) $(addprefix $(GLC_SCRIPTS)/,rules.tcl cts_pre.tcl \
  clock_tree.tcl trunk.tcl trunk_layers.tcl scan_stitch.tcl cts_post.tcl)
GLC_GRT_INPUTS = $(GLC_STAMPS)/cts $(addprefix $(GLC_SCRIPTS)/,rules.tcl grt_pre.tcl \
  trunk.tcl macro_hold.tcl grt_post.tcl)
GLC_TRUNK_INPUTS = $(GLC_STAMPS)/grt $(addprefix $(GLC_SCRIPTS)/,trunk.tcl trunk_route.tcl trunk_wiring.tcl \
  trunk_rounds.sh) $(GLC_ROOT)/scripts/rule_check.py
GLC_TRUNK_CONFIRM_INPUTS = $(GLC_STAMPS)/trunk $(addprefix $(GLC_SCRIPTS)/,trunk.tcl trunk_route.tcl trunk_wiring.tcl \
  trunk_confirm.sh) $(GLC_ROOT)/scripts/rule_check.py $(GLC_ROOT)/scripts/trunk_joins.py
GLC_PORT_HOLD_INPUTS = $(GLC_STAMPS)/trunk_confirm $(GLC_SCRIPTS)/port_hold.tcl
GLC_ROUTE_INPUTS = $(GLC_STAMPS)/port_hold $(addprefix $(GLC_SCRIPTS)/,trunk.tcl trunk_wiring.tcl route_pre.tcl \
  macro_hold.tcl macro_hold_shared.tcl release_tracks.tcl) $(GLC_ROOT)/scripts/trunk_joins.py
GLC_ECO_INPUTS = $(GLC_STAMPS)/route $(GLC_SDC_USED) $(addprefix $(GLC_SCRIPTS)/,vt_swap.tcl hold_swap.tcl eco.tcl)
GLC_ENDS_INPUTS = $(GLC_STAMPS)/eco $(GLC_SCRIPTS)/eco_apply.py
GLC_FINAL_INPUTS = $(GLC_STAMPS)/ends $(GLC_SCRIPTS)/final_pre.tcl

.PHONY: grt trunk trunk_confirm port_hold route eco ends final

cts: place
	$(call glc_stage,cts,$(GLC_CTS_INPUTS),do-4_1_cts do-4_cts)

grt: cts
	$(call glc_stage,grt,$(GLC_GRT_INPUTS),do-5_1_grt)

# the trunk's rounds and repair rounds, one flow run each
# (flow/scripts/trunk_rounds.sh): extra flow settings, results folder
define glc_trunk_rounds
$(GLC_SCRIPTS)/trunk_rounds.sh $(2) $(GLC_ROOT) $(GLC_ORFS) $(1)
endef

# the trunk stage as a trial, in a build folder of its own, with the rule check
# and the breakdown on its trunk-only database; GLC_TRUNK_OBSTRUCT = 0 drops the
# pin windows, GLC_TRUNK_MERGE sets the distance below which pins of one net
# keep whole windows, and a rule check that finds trunk shapes off M6/M7 is
# reported, not an error
GLC_TRUNK_OBSTRUCT ?= 1
GLC_TRUNK_MERGE ?= 0.3
GLC_TRIAL_WORK = $(GLC_ROOT)/build/trunk_trial_$(GLC_TRUNK_OBSTRUCT)_$(GLC_TRUNK_MERGE)
GLC_TRIAL_RESULTS = $(GLC_TRIAL_WORK)/results/asap7/glc/base

.PHONY: trunk-trial
trunk-trial:
	rm -rf $(GLC_TRIAL_WORK) && mkdir -p $(GLC_TRIAL_RESULTS)
	cp $(addprefix $(GLC_RESULTS)/,5_1_grt.odb 5_1_grt.sdc clock_period.txt) $(GLC_TRIAL_RESULTS)
	$(call glc_trunk_rounds,WORK_HOME=$(GLC_TRIAL_WORK) GLC_TRUNK_OBSTRUCT=$(GLC_TRUNK_OBSTRUCT) \
	  GLC_TRUNK_MERGE=$(GLC_TRUNK_MERGE) GLC_TRUNK_ROUTE_ARGS="-drc_report_iter_step 1",$(GLC_TRIAL_RESULTS))
	openroad -no_init -no_splash -python -exit $(GLC_ROOT)/scripts/rule_check.py --db $(GLC_TRIAL_RESULTS)/5_1_trunk.odb \
	  --no-abstract --out $(GLC_TRIAL_WORK)/rule_check.rpt \
	  || [ $$? -eq 1 ]
	openroad -no_init -no_splash -python -exit $(GLC_ROOT)/scripts/trunk_breakdown.py --db $(GLC_TRIAL_RESULTS)/5_1_trunk.odb \
	  --out $(GLC_TRIAL_WORK)/trunk_breakdown.rpt

# the trunk routed alone on a copy of the global-route database
# trunk_route.tcl removes every other signal net in its copy and routes the
# trunk nets in rounds, M2 to M5 open only in a window round each pin of the
# round's nets (pins of one net closer than 0.3 um keep whole windows); it
# writes 5_1_trunk.def and stops on any violation. The route stage appends that
# wiring to the block as FIXED (route_pre.tcl).
# The trial settings are read by trunk_route.tcl from the environment but are
# not part of the stage's hash, so the stage refuses them (they belong to
# trunk-trial).
GLC_TRUNK_TRIAL_SETTINGS = GLC_TRUNK_OBSTRUCT GLC_TRUNK_MERGE GLC_TRUNK_ROUTE_ARGS GLC_TRUNK_ROUND GLC_TRUNK_REPAIR
trunk: grt
	@set -- $(foreach v,$(GLC_TRUNK_TRIAL_SETTINGS),$(if $(filter environment% command,$(origin $(v))),$(v))); \
	if [ $$# -gt 0 ]; then echo "trunk: trial settings $$* are set; the stage takes none (see trunk-trial)" >&2; exit 1; fi
	$(call glc_stage_command,trunk,$(GLC_TRUNK_INPUTS),$(call glc_trunk_rounds,,$(GLC_RESULTS)))

# the trunk held to the project's trunk-joins check as well as the rule check,
# each net that either names routed again alone (flow/scripts/trunk_confirm.sh)
trunk_confirm: trunk
	$(call glc_stage_command,trunk_confirm,$(GLC_TRUNK_CONFIRM_INPUTS),$(GLC_SCRIPTS)/trunk_confirm.sh \
	  $(GLC_RESULTS) $(GLC_STAMPS)/trunk $(GLC_ROOT) $(GLC_ORFS))

# delay buffers for input ports short of hold, counted on a fresh global route
# of the placement that the trunk stage routed (port_hold.tcl); the route stage
# inserts them
port_hold: trunk_confirm
	$(call glc_stage,port_hold,$(GLC_PORT_HOLD_INPUTS),run RUN_SCRIPT=$(GLC_SCRIPTS)/port_hold.tcl RUN_LOG_NAME_STEM=5_1_port_hold)

# The detailed router holds the trunk's wiring as FIXED, and trunk-joins reads
# the routed database before fill, so that a trunk net the router joined or
# left open below M6 stops the stage.
route: port_hold
	$(call glc_stage_command,route,$(GLC_ROUTE_INPUTS),$(GLC_ORFS) do-5_2_route && \
	  openroad -no_init -no_splash -python -exit $(GLC_ROOT)/scripts/trunk_joins.py --db $(GLC_RESULTS)/5_2_route.odb \
	    --out $(GLC_RESULTS)/5_2_route_trunk_joins.rpt && \
	  $(GLC_ORFS) do-5_3_fillcell)

# repair on the routed database
# eco.tcl extracts 5_3_fillcell.odb and finds the cells whose threshold flavour
# to swap on setup paths short of margin (the layout and pins stay, so no wire
# changes), and writes them as a list. Its own database is not written, since
# the extraction orders every wire anew (run r8).
eco: route
	$(call glc_stage,eco,$(GLC_ECO_INPUTS),run RUN_SCRIPT=$(GLC_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# the repair's edits on the routed database as the router wrote it
# eco_apply.py reads 5_3_fillcell.odb, names each port's net after its port,
# makes the swaps, and writes 5_route.odb for the final stage. The flow's own
# do-5_route.sdc copies the global-route stage's SDC to 5_route.sdc, which the
# final stage reads; the swaps and net names change no constraint. (Until run
# r9, the repair stage wrote that SDC itself, and a build that had kept it hid
# its absence.)
ends: eco
	$(call glc_stage,ends,$(GLC_ENDS_INPUTS),run RUN_SCRIPT=$(GLC_SCRIPTS)/eco_apply.py RUN_LOG_NAME_STEM=5_5_eco_apply \
	  do-5_route.sdc)

# final report, netlist and GDS
final: ends
	$(call glc_stage,final,$(GLC_FINAL_INPUTS),do-finish do-gds)

# checks of the placed database
# ci_check.tcl stops on unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies, and check_floorplan.py holds the
# database to the floorplan and scan targets.
GLC_CHECK_DB ?= 3_3_place_gp.odb

define glc_checks
	$(GLC_ORFS) run RUN_SCRIPT=$(GLC_SCRIPTS)/ci_check.tcl RUN_LOG_NAME_STEM=ci_check GLC_CHECK_DB=$(1)
	@! grep -E "WARNING STA-0[0-9]{3}\].*not found" $(GLC_WORK)/logs/asap7/glc/base/ci_check.log
	$(GLC_ORFS) run RUN_SCRIPT=$(GLC_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan GLC_CHECK_DB=$(1)
endef

flow-check:
	$(call glc_checks,$(GLC_CHECK_DB))

flow-ci: global_place
	$(call glc_checks,3_3_place_gp.odb)
	$(MAKE) --no-print-directory ci-check-cases

# three bad copies of the placed database (tests/cases/ci_check_bad.py), each of
# which must fail the placement check on its own fault: a spare flop in use with
# its clock tied and a functional flop without a clock fail the clock pin test,
# and a VDD followpin rail cut off from the M5 straps fails the grid check. The
# copies are checked side by side, because the grid check takes over a minute.
GLC_CI_CASES = $(GLC_WORK)/results/asap7/glc/ci_cases
GLC_CI_CASE_NAMES = spare_in_use unclocked floating_rail
.PHONY: ci-check-cases
ci-check-cases:
	rm -rf $(GLC_CI_CASES) $(GLC_WORK)/logs/asap7/glc/ci_cases && mkdir -p $(GLC_CI_CASES)
	openroad -no_init -no_splash -python -exit $(GLC_ROOT)/tests/cases/ci_check_bad.py \
	  $(GLC_RESULTS)/3_3_place_gp.odb $(GLC_CI_CASES)
	for case in $(GLC_CI_CASE_NAMES); do \
	  { $(GLC_ORFS) FLOW_VARIANT=ci_cases run RUN_SCRIPT=$(GLC_SCRIPTS)/ci_check.tcl RUN_LOG_NAME_STEM=$$case \
	    GLC_CHECK_DB=$$case.odb > /dev/null 2>&1; echo $$? > $(GLC_CI_CASES)/$$case.status; } & \
	done; wait
	status=0; for case in $(GLC_CI_CASE_NAMES); do \
	  case $$case in floating_rail) fault="supply VDD grid disconnected" ;; *) fault="clock pins without a clock" ;; esac; \
	  if [ "$$(cat $(GLC_CI_CASES)/$$case.status)" = 0 ]; then \
	    echo "ci-check-cases: $$case passed the check"; status=1; \
	  elif ! grep -q "$$fault" $(GLC_WORK)/logs/asap7/glc/ci_cases/$$case.log; then \
	    echo "ci-check-cases: $$case failed without \"$$fault\""; status=1; \
	  else \
	    echo "ci-check-cases: $$case failed as it must"; \
	  fi; \
	done; exit $$status

# the base layers against the release's (scripts/base_check.py): every file a
# base stage reads, the settings its stamps hash, the tools, and the final
# database, netlist and GDS, against base/v2_2.manifest. The ECO stage runs it
# first, and a base that differs stops it.
GLC_BASE_MANIFEST = $(GLC_ROOT)/base/v2_2.manifest
GLC_BASE_INPUT_FILES = $(filter-out $(GLC_STAMPS)/%,$(sort $(GLC_SYNTH_INPUTS) $(GLC_FLOORPLAN_INPUTS) \
  $(GLC_GLOBAL_PLACE_INPUTS) $(GLC_PLACE_INPUTS) $(GLC_CTS_INPUTS) $(GLC_GRT_INPUTS) $(GLC_TRUNK_INPUTS) \
  $(GLC_TRUNK_CONFIRM_INPUTS) $(GLC_PORT_HOLD_INPUTS) $(GLC_ROUTE_INPUTS) $(GLC_ECO_INPUTS) $(GLC_ENDS_INPUTS) $(GLC_FINAL_INPUTS)))
GLC_BASE_SETTINGS = --setting NUM_CORES=$(NUM_CORES) --setting 'DONT_USE_CELLS=$(GLC_DONT_USE)'
GLC_BASE_CHECK = $(PYTHON) $(GLC_ROOT)/scripts/base_check.py check --manifest $(GLC_BASE_MANIFEST) \
  --results $(GLC_RESULTS) $(GLC_BASE_SETTINGS) --inputs $(GLC_BASE_INPUT_FILES)

.PHONY: base-check base-manifest
base-check: final
	$(GLC_BASE_CHECK)

# written from the release run's build, on its committed checkout
base-manifest: final
	$(PYTHON) $(GLC_ROOT)/scripts/base_check.py write --manifest $(GLC_BASE_MANIFEST) \
	  --results $(GLC_RESULTS) $(GLC_BASE_SETTINGS) --inputs $(GLC_BASE_INPUT_FILES)
