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

# final netlist, shifted without delays and with the cell and wire delays of both corners
SCAN_FINAL_DB ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_FINAL_SPEF ?= $(wildcard $(basename $(SCAN_FINAL_DB)).spef)
SCAN_CASES = $(CHECKS_ROOT)/build/scan_check_cases
RESET_X_CASES = $(CHECKS_ROOT)/build/reset_x_cases

.PHONY: scan-check-final scan-check-cases reset-x-cases

scan-check-final: $(SCAN_FINAL_DB)
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py --odb $(SCAN_FINAL_DB) \
	  $(if $(SCAN_FINAL_SPEF),--spef $(SCAN_FINAL_SPEF)) --out $(CHECKS_ROOT)/build/scan_check_final

# a chain with one SI cut must fail the scan check
scan-check-cases: $(SCAN_NETLIST)
	mkdir -p $(SCAN_CASES)
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/scan_chain_faults.py $(SCAN_NETLIST) $(SCAN_CASES)/open.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift_check.py $(SCAN_CASES)/open.v --out $(SCAN_CASES)/open \
	  > $(SCAN_CASES)/open.log; test $$? = 1 && grep -q "FAIL SI of" $(SCAN_CASES)/open.log

# a control register that takes a bit without reset must fail the reset check as a power-up dependence
reset-x-cases: $(RESET_X_NETLIST)
	mkdir -p $(RESET_X_CASES)
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/reset_x_faults.py $(RESET_X_NETLIST) $(RESET_X_CASES)/fault.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py --netlist $(RESET_X_CASES)/fault.v --out $(RESET_X_CASES) \
	  > $(RESET_X_CASES)/fault.log; test $$? = 1 && grep -q "depends on power-up state" $(RESET_X_CASES)/fault.log

# manufacturability rule check of the routed block
RULE_CHECK_DB ?= $(CHECKS_RESULTS)/6_final.odb
RULE_CHECK_LEF ?= $(CHECKS_ROOT)/build/views/glc.lef
RULE_CHECK_OUT = $(CHECKS_ROOT)/build/rule_check
OPENROAD_PYTHON = openroad -no_init -no_splash -python -exit

.PHONY: rule-check rule-check-cases trunk-breakdown trunk-joins trunk-joins-cases wiring-case stack-case

rule-check:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/rule_check.py --db $(RULE_CHECK_DB) --lef $(RULE_CHECK_LEF) \
	  --out $(RULE_CHECK_OUT)/rule_check.rpt

# the trunk count by layer and distance from a pin (a report, not a check)
trunk-breakdown:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/trunk_breakdown.py --db $(RULE_CHECK_DB) \
	  --out $(RULE_CHECK_OUT)/trunk_breakdown.rpt

# joins of two trunk pins below M6, allowed only between pins under 0.3 um
# apart (shared via stack region), and the connection of every trunk net; and
# two bad copies, each of which must fail
trunk-joins:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/trunk_joins.py --db $(RULE_CHECK_DB) \
	  --out $(RULE_CHECK_OUT)/trunk_joins.rpt

trunk-joins-cases:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/tests/cases/trunk_joins_bad.py generate --db $(RULE_CHECK_DB) \
	  --out $(RULE_CHECK_OUT)/trunk_joins_cases
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/trunk_joins_bad.py verify --db $(RULE_CHECK_DB) \
	  --out $(RULE_CHECK_OUT)/trunk_joins_cases

# how the detailed router treats wiring already in a database (a report, not a
# check), on the flow's own small asap7 design gcd routed in a build folder
WIRING_CASE_OUT = $(CHECKS_ROOT)/build/wiring_case
WIRING_CASE_CONFIG = $(FLOW_HOME)/designs/asap7/gcd/config.mk

wiring-case:
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(WIRING_CASE_CONFIG) \
	  WORK_HOME=$(WIRING_CASE_OUT)/flow NUM_CORES=4 do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  do-place do-cts do-5_1_grt do-5_2_route
	$(PYTHON) $(CHECKS_ROOT)/scripts/wiring_case.py --design-config $(WIRING_CASE_CONFIG) \
	  --work $(WIRING_CASE_OUT)/flow --out $(WIRING_CASE_OUT)

# the straight-stack method on the same small design (a report, not a check):
# a FIXED via stack from M1 to M6 written at each trunk pin after global
# routing, then the detailed route of every net; and the trunk routed alone
# with the router's signal layers set to M6 and M7
STACK_CASE_OUT = $(CHECKS_ROOT)/build/stack_case

stack-case:
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(WIRING_CASE_CONFIG) \
	  WORK_HOME=$(STACK_CASE_OUT)/flow NUM_CORES=4 do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  do-place do-cts do-5_1_grt
	for mode in stacks layers; do \
	  openroad -no_init -no_splash -threads 4 -python -exit $(CHECKS_ROOT)/scripts/stack_case.py --mode $$mode \
	    --db $(STACK_CASE_OUT)/flow/results/asap7/gcd/base/5_1_grt.odb --port clk --out $(STACK_CASE_OUT) \
	    > $(STACK_CASE_OUT)/stack_case_$$mode.log 2>&1 || { tail $(STACK_CASE_OUT)/stack_case_$$mode.log; exit 1; }; \
	done
	cat $(STACK_CASE_OUT)/stack_case.txt $(STACK_CASE_OUT)/stack_case_layers.txt

# one bad copy per rule, each caught on its own count
rule-check-cases:
	rm -rf $(RULE_CHECK_OUT)/cases
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/tests/cases/rule_check_bad.py generate --db $(RULE_CHECK_DB) \
	  --lef $(RULE_CHECK_LEF) --out $(RULE_CHECK_OUT)/cases
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/rule_check_bad.py verify --db $(RULE_CHECK_DB) \
	  --lef $(RULE_CHECK_LEF) --out $(RULE_CHECK_OUT)/cases

# project figures: clock skew, SLVT share, outline
FLOW_HOME ?= /opt/orfs/flow
FIGURES_DB ?= $(if $(DB),$(DB),$(CHECKS_RESULTS)/6_final.odb)
FIGURES_SPEF ?= $(wildcard $(basename $(FIGURES_DB)).spef)
FIGURES_FLOORPLAN ?= $(dir $(FIGURES_DB))2_floorplan.odb
FIGURES_OUT ?= $(CHECKS_ROOT)/build/figures
FIGURES_CASES = $(FIGURES_OUT)/cases
FIGURES_PYTHON = openroad -no_init -no_splash -python

figures_skew = FLOW_HOME=$(FLOW_HOME) GLC_DB=$(1) GLC_SPEF=$(2) GLC_SKEW_REPORT=$(3)/skew.rpt \
  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/skew.tcl
figures_slvt = $(FIGURES_PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(1) --report $(2)/slvt_share.rpt
figures_outline = $(FIGURES_PYTHON) $(CHECKS_ROOT)/scripts/outline.py $(1) --floorplan $(FIGURES_FLOORPLAN) \
  --report $(2)/outline.rpt

.PHONY: skew slvt-share outline figures figures-cases

skew:
	$(call figures_skew,$(FIGURES_DB),$(FIGURES_SPEF),$(FIGURES_OUT))

slvt-share:
	$(call figures_slvt,$(FIGURES_DB),$(FIGURES_OUT))

outline:
	$(call figures_outline,$(FIGURES_DB),$(FIGURES_OUT))

# every figure is reported even when an earlier one fails
figures:
	status=0; \
	$(call figures_skew,$(FIGURES_DB),$(FIGURES_SPEF),$(FIGURES_OUT)) || status=1; \
	$(call figures_slvt,$(FIGURES_DB),$(FIGURES_OUT)) || status=1; \
	$(call figures_outline,$(FIGURES_DB),$(FIGURES_OUT)) || status=1; \
	exit $$status

# one bad copy per figure, each of which must fail its check
figures-cases:
	mkdir -p $(FIGURES_CASES)/macro
	status=0; \
	for case in skew macro slvt outline; do \
	  $(FIGURES_PYTHON) $(CHECKS_ROOT)/tests/cases/figure_cases.py $$case $(FIGURES_DB) $(FIGURES_CASES)/$$case.odb || exit 1; \
	done; \
	if $(call figures_skew,$(FIGURES_CASES)/skew.odb,,$(FIGURES_CASES)); then echo "figures-cases: skew passed a delayed leaf"; status=1; fi; \
	if $(call figures_skew,$(FIGURES_CASES)/macro.odb,,$(FIGURES_CASES)/macro) > $(FIGURES_CASES)/macro.log; then \
	  echo "figures-cases: skew passed a macro clocked after its flops"; status=1; \
	elif ! grep -q "after the flops that feed it" $(FIGURES_CASES)/macro.log; then \
	  echo "figures-cases: skew failed the late macro for another reason only"; status=1; fi; \
	if $(call figures_slvt,$(FIGURES_CASES)/slvt.odb,$(FIGURES_CASES)); then echo "figures-cases: slvt-share passed 30% SLVT"; status=1; fi; \
	if $(call figures_outline,$(FIGURES_CASES)/outline.odb,$(FIGURES_CASES)); then echo "figures-cases: outline passed a widened die"; status=1; fi; \
	if [ $$status = 0 ]; then echo "figures-cases: every bad copy failed its check"; fi; \
	exit $$status

# layout pictures
# klayout draws both off screen: the layout from the stream file without the
# supply straps and the M8 and M9 layers, and the clock trunk from the shapes
# that OpenROAD reads out of the database. Each is cut to a 64-colour palette
# so it stays small in the repository.
PICTURE_GDS ?= $(CHECKS_RESULTS)/6_final.gds
PICTURE_DB ?= $(FIGURES_DB)
PICTURE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x28.lef)
PICTURE_OUT ?= $(FIGURES_OUT)
PICTURE_WIDTH ?= 1200
TRUNK_PORTS ?= core_clk
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PICTURE_SCRIPT = $(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/layout_picture.py
PICTURE_CASES = $(CHECKS_ROOT)/build/picture_cases

.PHONY: picture trunk-picture spare-picture picture-cases

picture:
	mkdir -p $(PICTURE_OUT)
	$(PICTURE_SCRIPT) layout --gds $(PICTURE_GDS) --lef $(PICTURE_LEFS) --width $(PICTURE_WIDTH) \
	  --out $(PICTURE_OUT)/routed_full.png
	convert $(PICTURE_OUT)/routed_full.png -dither None -colors 64 PNG8:$(PICTURE_OUT)/routed.png

trunk-picture:
	mkdir -p $(PICTURE_OUT)
	FLOW_HOME=$(FLOW_HOME) GLC_DB=$(PICTURE_DB) GLC_TRUNK_SHAPES=$(PICTURE_OUT)/trunk_shapes.txt \
	  GLC_TRUNK_PORTS="$(TRUNK_PORTS)" openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/trunk_shapes.tcl
	$(PICTURE_SCRIPT) trunk --shapes $(PICTURE_OUT)/trunk_shapes.txt --width $(PICTURE_WIDTH) \
	  --oas $(PICTURE_OUT)/trunk.oas --out $(PICTURE_OUT)/trunk_full.png
	convert $(PICTURE_OUT)/trunk_full.png -dither None -colors 64 PNG8:$(PICTURE_OUT)/trunk.png

# spare modules from the boxes that the spare check writes
# A database that fails the check (exit 1) is still drawn, and one that
# can't be read (exit 2) stops the target.
spare-picture:
	mkdir -p $(PICTURE_OUT)
	rm -f $(PICTURE_OUT)/spare_shapes.txt
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/spare_check.py --db $(GLC_SPARE_DB) --out $(PICTURE_OUT)/spares.rpt \
	  --shapes $(PICTURE_OUT)/spare_shapes.txt $(GLC_SPARE_OPTIONS) || test $$? = 1
	$(PICTURE_SCRIPT) spares --shapes $(PICTURE_OUT)/spare_shapes.txt --width $(PICTURE_WIDTH) \
	  --out $(PICTURE_OUT)/spares_full.png
	convert $(PICTURE_OUT)/spares_full.png -dither None -colors 64 PNG8:$(PICTURE_OUT)/spares.png

# missing inputs and inputs with nothing to draw, each of which must fail
picture_case = if $(MAKE) --no-print-directory $(1) PICTURE_OUT=$(PICTURE_CASES)/$(2) $(3) \
  > $(PICTURE_CASES)/$(2).log 2>&1; then echo "picture-cases: $(2) drew a picture"; status=1; \
  elif ! grep -q "$(4)" $(PICTURE_CASES)/$(2).log; then echo "picture-cases: $(2) failed without \"$(4)\""; status=1; fi
picture_shapes_case = if $(PICTURE_SCRIPT) $(1) --shapes $(PICTURE_CASES)/$(2).txt --out $(PICTURE_CASES)/$(2).png \
  > $(PICTURE_CASES)/$(2).log 2>&1; then echo "picture-cases: $(2) drew a picture"; status=1; \
  elif ! grep -q "$(3)" $(PICTURE_CASES)/$(2).log; then echo "picture-cases: $(2) failed without \"$(3)\""; status=1; fi

picture-cases:
	rm -rf $(PICTURE_CASES)
	mkdir -p $(PICTURE_CASES)
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/tests/cases/picture_cases.py $(PICTURE_CASES)
	: > $(PICTURE_CASES)/empty_spares.txt
	printf 'die 0 0 292.864 146.432\nlimit 20\n' > $(PICTURE_CASES)/no_spares.txt
	status=0; \
	$(call picture_case,picture,no_gds,PICTURE_GDS=$(PICTURE_CASES)/missing.gds,FAIL no stream file); \
	$(call picture_case,picture,empty_gds,PICTURE_GDS=$(PICTURE_CASES)/empty.gds,has no signal routing on M1 to M7); \
	$(call picture_case,trunk-picture,no_db,PICTURE_DB=$(PICTURE_CASES)/missing.odb,FAIL no database); \
	$(call picture_shapes_case,trunk,no_shapes,holds no trunk shape); \
	$(call picture_case,spare-picture,no_spare_db,GLC_SPARE_DB=$(PICTURE_CASES)/missing.odb,is missing or unreadable); \
	$(call picture_shapes_case,spares,missing_spares,FAIL no spare shape file); \
	$(call picture_shapes_case,spares,empty_spares,is empty); \
	$(call picture_shapes_case,spares,no_spares,holds no spare cell); \
	if [ $$status = 0 ]; then echo "picture-cases: every bad input failed"; fi; \
	exit $$status

# spine across two instances of the abstract
SPINE_LEF ?= $(CHECKS_ROOT)/build/views/glc.lef
SPINE_OUT ?= $(CHECKS_ROOT)/build/spine_check
SPINE_CHECK = openroad -no_init -no_splash -threads 2 -python -exit $(CHECKS_ROOT)/scripts/spine_check.py

.PHONY: spine-check spine-check-cases

spine-check:
	$(SPINE_CHECK) --lef $(SPINE_LEF) --out $(SPINE_OUT) > $(SPINE_OUT).log 2>&1; \
	  status=$$?; grep "^spine_check" $(SPINE_OUT).log; exit $$status

# an abstract with its middle reserved M6 track blocked must fail
spine-check-cases:
	mkdir -p $(SPINE_OUT)/cases
	openroad -no_init -no_splash -python -exit $(CHECKS_ROOT)/tests/cases/spine_blocked.py $(SPINE_LEF) \
	  $(SPINE_OUT)/cases/blocked.lef
	$(SPINE_CHECK) --lef $(SPINE_OUT)/cases/blocked.lef --out $(SPINE_OUT)/cases/blocked \
	  > $(SPINE_OUT)/cases/blocked.log 2>&1; \
	  status=$$?; grep "^spine_check" $(SPINE_OUT)/cases/blocked.log; \
	  test $$status = 1 && grep -q "violations on the drawn spine" $(SPINE_OUT)/cases/blocked.log

# cut enclosure on two opposite sides, for every via layer from V1 to V8, on the
# stream file (scripts/via_enclosure.py)
VIA_ENCLOSURE_GDS ?= $(CHECKS_RESULTS)/6_final.gds
VIA_ENCLOSURE_OUT ?= $(CHECKS_ROOT)/build/via_enclosure
VIA_ENCLOSURE = $(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/via_enclosure.py

.PHONY: via-enclosure via-enclosure-cases via-enclosure-stock

# V1.M1.EN.1 (5 nm on one side, 2 on the other) is a class that the flow's stock
# blocks break as well: the detailed router sets VIA12 on a cell's M1 pin up to
# its edge, where only the via's own pad, 2 nm past the cut, encloses it. The
# check counts and lists those cuts and doesn't fail on them;
# make via-enclosure-stock shows that a stock block breaks each rule listed here.
VIA_ENCLOSURE_STOCK = V1.M1.EN.1

via-enclosure:
	mkdir -p $(VIA_ENCLOSURE_OUT)
	$(VIA_ENCLOSURE) --gds $(VIA_ENCLOSURE_GDS) --stock $(VIA_ENCLOSURE_STOCK) \
	  --out $(VIA_ENCLOSURE_OUT)/via_enclosure.rpt

# the flow's own asap7 gcd, built with its stock settings (its grid ends at M6),
# where each rule of VIA_ENCLOSURE_STOCK must fail and no other may
VIA_ENCLOSURE_STOCK_WORK = $(CHECKS_ROOT)/build/stock_gcd
via-enclosure-stock:
	mkdir -p $(VIA_ENCLOSURE_STOCK_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(VIA_ENCLOSURE_STOCK_WORK) NUM_CORES=4 > $(VIA_ENCLOSURE_STOCK_WORK)/flow.log 2>&1
	$(VIA_ENCLOSURE) --gds $(VIA_ENCLOSURE_STOCK_WORK)/results/asap7/gcd/base/6_final.gds --layers V1 V2 V3 V4 V5 \
	  --stock $(VIA_ENCLOSURE_STOCK) --out $(VIA_ENCLOSURE_OUT)/stock_gcd.rpt
	for rule in $(VIA_ENCLOSURE_STOCK); do \
	  grep -Eq "^$$rule +[0-9]+ +[1-9]" $(VIA_ENCLOSURE_OUT)/stock_gcd.rpt || \
	  { echo "via-enclosure-stock: the stock block does not break $$rule"; exit 1; }; \
	done; echo "via-enclosure-stock: the stock block breaks $(VIA_ENCLOSURE_STOCK) and no other rule"

# cases of tests/cases/via_enclosure_cases.py: each bad one must fail with its
# rule or message, the good one must pass
via_enclosure_case = $(VIA_ENCLOSURE) --gds $(VIA_ENCLOSURE_OUT)/cases/$(2).gds --layers $(3) \
  > $(VIA_ENCLOSURE_OUT)/cases/$(1).log 2>&1; code=$$?; \
  if [ $$code != $(4) ] || ! grep -q "$(5)" $(VIA_ENCLOSURE_OUT)/cases/$(1).log; then \
  echo "via-enclosure-cases: $(1) gave $$code without \"$(5)\""; status=1; \
  else echo "via-enclosure-cases: $(1) gave $$code as it must"; fi

via-enclosure-cases:
	rm -rf $(VIA_ENCLOSURE_OUT)/cases
	mkdir -p $(VIA_ENCLOSURE_OUT)/cases
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/tests/cases/via_enclosure_cases.py $(VIA_ENCLOSURE_OUT)/cases
	status=0; \
	$(call via_enclosure_case,line_end,line_end,V7,1,V7.M7.EN.1 at (0.016, 1.984)); \
	$(call via_enclosure_case,stripe_end,stripe_end,V8,1,V8.M8.EN.1 at (0.480, 0.020)); \
	$(call via_enclosure_case,enclosed,enclosed,V7 V8,0,PASS every cut enclosed); \
	$(call via_enclosure_case,no_cut,enclosed,V6 V7,2,FAIL no cut on V6); \
	$(call via_enclosure_case,missing,missing,V7,2,FAIL no stream file); \
	$(call via_enclosure_case,stock,line_end,V7 --stock V7.M7.EN.1,0,but 1 of the stock classes V7.M7.EN.1); \
	exit $$status

# timing model against the block
# The block is timed twice at each corner, as sign-off reads it and as the
# model is written, and the model once in a wrapper of the block's ports.
MODEL_CHECK_DB ?= $(CHECKS_RESULTS)/6_final.odb
MODEL_CHECK_SPEF ?= $(basename $(MODEL_CHECK_DB)).spef
MODEL_CHECK_VIEWS ?= $(CHECKS_ROOT)/build/views
MODEL_CHECK_OUT ?= $(CHECKS_ROOT)/build/model_check
MODEL_CHECK_CORNERS = slow fast
model_check_env = FLOW_HOME=$(FLOW_HOME) GLC_CHECK_CORNER=$(1) GLC_CHECK_VIEW=$(2) GLC_CHECK_OUT=$(3) \
  GLC_CHECK_DB=$(MODEL_CHECK_DB) GLC_CHECK_SPEF=$(MODEL_CHECK_SPEF) GLC_CHECK_WRAPPER=$(MODEL_CHECK_OUT)/glc_wrapper.v \
  GLC_CHECK_MODEL=$(MODEL_CHECK_VIEWS)/glc_$(1).lib GLC_CHECK_BLOCK_FIGURES=$(MODEL_CHECK_OUT)/block_signoff_$(1).txt
MODEL_COMPARE = $(PYTHON) $(CHECKS_ROOT)/scripts/model_compare.py --corners $(MODEL_CHECK_CORNERS)

.PHONY: model-check model-check-cases

model-check:
	rm -rf $(MODEL_CHECK_OUT)
	mkdir -p $(MODEL_CHECK_OUT)
	for corner in $(MODEL_CHECK_CORNERS); do \
	  for view in signoff characterized; do \
	    $(call model_check_env,$$corner,$$view,$(MODEL_CHECK_OUT)/block_$${view}_$$corner.txt) openroad -no_init -no_splash -threads 2 -exit \
	      $(CHECKS_ROOT)/scripts/model_check.tcl > $(MODEL_CHECK_OUT)/$${view}_$$corner.log 2>&1 || exit 2; \
	  done; \
	  $(call model_check_env,$$corner,model,$(MODEL_CHECK_OUT)/model_$$corner.txt) sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/model_check.tcl \
	    > $(MODEL_CHECK_OUT)/model_$$corner.log 2>&1 || exit 2; \
	done
	$(MODEL_COMPARE) --figures $(MODEL_CHECK_OUT) --report $(MODEL_CHECK_OUT)/model_compare.rpt

# figure files with an unreadable line, a missing model and a lacking model must fail
model-check-cases:
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/model_compare_bad.py $(MODEL_CHECK_OUT) $(MODEL_CHECK_OUT)/cases
	status=0; \
	for item in unreadable:2:"cannot be read" no_model:2:"is missing" lacking:1:"lacks"; do \
	  name=$${item%%:*}; rest=$${item#*:}; expected=$${rest%%:*}; says=$${rest#*:}; \
	  $(MODEL_COMPARE) --figures $(MODEL_CHECK_OUT)/cases/$$name > $(MODEL_CHECK_OUT)/cases/$$name.log 2>&1; \
	  got=$$?; \
	  if [ $$got = $$expected ] && grep -q "$$says" $(MODEL_CHECK_OUT)/cases/$$name.log; then \
	    echo "model-check-cases: $$name failed as it must (exit $$got)"; \
	  else \
	    echo "model-check-cases: $$name gave exit $$got"; status=1; \
	  fi; \
	done; \
	exit $$status

# the threshold-swap rule of the repair after routing: every RVT cell has an
# LVT twin of the same layout, and cells of another size or other pins are refused
.PHONY: vt-swap-check
vt-swap-check:
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit $(CHECKS_ROOT)/tests/cases/vt_swap_check.tcl

# spare cell modules: kinds, ties, dont_touch, and the distance to them from
# registers and macro pins; GLC_SPARE_OPTIONS takes --allow-used for an ECO's
# database and --limit
GLC_SPARE_DB ?= $(if $(GLC_RESULTS),$(GLC_RESULTS),$(CHECKS_RESULTS))/6_final.odb
GLC_SPARE_OPTIONS ?=
SPARES_OUT ?= $(CHECKS_ROOT)/build/spares

.PHONY: spares spares-cases

spares:
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/scripts/spare_check.py --db $(GLC_SPARE_DB) --out $(SPARES_OUT)/spares.rpt \
	  $(GLC_SPARE_OPTIONS)

# one bad copy per fault, each of which must fail for its own fault alone; the
# copies that could be made are checked even when one could not
spares-cases:
	rm -rf $(SPARES_OUT)/cases
	status=0; \
	$(OPENROAD_PYTHON) $(CHECKS_ROOT)/tests/cases/spare_check_bad.py generate --db $(GLC_SPARE_DB) \
	  --out $(SPARES_OUT)/cases || status=1; \
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/spare_check_bad.py verify --db $(GLC_SPARE_DB) \
	  --out $(SPARES_OUT)/cases || status=1; \
	exit $$status

# mutants of the DECODE_CYCLES update term on the bench's decode_hold test; a list
# whose mutant changes nothing the bench sees must fail the check
TERM_MUTANTS_OUT = $(CHECKS_ROOT)/build/term_mutants
.PHONY: term-mutants term-mutants-cases
term-mutants:
	$(PYTHON) $(CHECKS_ROOT)/scripts/term_mutants.py --mutants $(CHECKS_ROOT)/tests/cases/decode_hold_mutants.txt \
	  --test decode_hold --out $(TERM_MUTANTS_OUT)/list -j $(NUM_CORES)

term-mutants-cases:
	mkdir -p $(TERM_MUTANTS_OUT)
	$(PYTHON) $(CHECKS_ROOT)/scripts/term_mutants.py --mutants $(CHECKS_ROOT)/tests/cases/decode_hold_mutants_bad.txt \
	  --test decode_hold --out $(TERM_MUTANTS_OUT)/bad -j 2 > $(TERM_MUTANTS_OUT)/bad.log 2>&1; \
	  test $$? = 1 && grep -q "^reordered  SURVIVED" $(TERM_MUTANTS_OUT)/bad.log

# the built abstract's pins, size and pin order against release 1.3's, whose
# committed abstract is kept in views/reference (make abstract-reference copies
# it from df9490d), and a copy of it with one pin shape moved, which must fail
ABSTRACT_REFERENCE = $(CHECKS_ROOT)/views/reference/glc_v1_3.lef
ABSTRACT_OUT = $(CHECKS_ROOT)/build/abstract_compare
.PHONY: abstract-compare abstract-compare-cases abstract-reference
abstract-compare:
	$(PYTHON) $(CHECKS_ROOT)/scripts/abstract_compare.py --released $(ABSTRACT_REFERENCE) \
	  --built $(CHECKS_ROOT)/build/views/glc.lef

abstract-compare-cases:
	mkdir -p $(ABSTRACT_OUT)
	sed '0,/^        RECT /s/^        RECT \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/        RECT \1 \2 \3 1.000 ;/' \
	  $(ABSTRACT_REFERENCE) > $(ABSTRACT_OUT)/moved_pin.lef
	$(PYTHON) $(CHECKS_ROOT)/scripts/abstract_compare.py --released $(ABSTRACT_REFERENCE) \
	  --built $(ABSTRACT_OUT)/moved_pin.lef > $(ABSTRACT_OUT)/moved_pin.log; \
	  test $$? = 1 && grep -q "DIFFERS pin" $(ABSTRACT_OUT)/moved_pin.log

abstract-reference:
	{ echo "# release 1.3's committed abstract (views/glc.lef at df9490d, tag v1.3), copied by make abstract-reference"; \
	  git -C $(CHECKS_ROOT) show df9490d:views/glc.lef; } > $(ABSTRACT_REFERENCE).new
	mv $(ABSTRACT_REFERENCE).new $(ABSTRACT_REFERENCE)

# power breakdown of a sign-off folder's power check, make signoff's by default
# (a report, whose totals must lie within 1% of the folder's power_mw), and two
# bad copies of the folder, without instances.tsv and with every other row of
# it, each of which must fail
POWER_DIR ?= $(CHECKS_ROOT)/build/signoff/full
BREAKDOWN_OUT ?= $(CHECKS_ROOT)/build/power
.PHONY: power-breakdown power-breakdown-cases
power-breakdown:
	$(PYTHON) $(CHECKS_ROOT)/scripts/power_breakdown.py --power-dir $(POWER_DIR) --out $(BREAKDOWN_OUT) --threads 4

power-breakdown-cases:
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/power_breakdown_bad.py --power-dir $(POWER_DIR) --out $(BREAKDOWN_OUT)/cases
