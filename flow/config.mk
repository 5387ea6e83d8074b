GLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GLC_SCRIPTS = $(GLC_ROOT)/flow/scripts
GLC_RTL ?= $(GLC_ROOT)/rtl/*.sv
GLC_SDC ?= $(GLC_ROOT)/constraints/glc.sdc

# design
export DESIGN_NAME = glc
export DESIGN_NICKNAME = glc
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(GLC_RTL)))
export SDC_FILE = $(GLC_SDC)
export GLC_PIN_ORDER = $(GLC_ROOT)/flow/pin_order.txt

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# libraries and corners
# The fakeram views are typical only, so the same files serve both corners.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# run control
export NUM_CORES ?= 10
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# the SDC sets its periods by mode, which the flow's own parser can't read, so the
# core period is given to abc here
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export GLC_SCAN_EXCLUDE = *reset_sync*
export GLC_UTILIZATION = 0.52
export GLC_ASPECT = 2
export GLC_CORE_MARGIN = 1.08
export GLC_TILE_HEIGHT = 146.432
export GLC_CHANNEL = 20
export PRE_FLOORPLAN_TCL = $(GLC_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(GLC_SCRIPTS)/rules.tcl
export POST_FLOORPLAN_TCL = $(GLC_SCRIPTS)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
# before the tree this range reaches no net, and the global-route hook sets it again
export MIN_CLK_ROUTING_LAYER = M6

# macro placement, taps and grid
export MACRO_PLACEMENT_TCL = $(GLC_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(GLC_SCRIPTS)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(GLC_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(GLC_SCRIPTS)/pdn_post.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(GLC_SCRIPTS)/rules.tcl
export POST_GLOBAL_PLACE_TCL = $(GLC_SCRIPTS)/global_place_post.tcl
export GLC_SPARE_MODULES = 54
export PRE_RESIZE_TCL = $(GLC_SCRIPTS)/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(GLC_SCRIPTS)/rules.tcl

# clock tree
# The core tree is built by script from the floorplan before the tree builder
# runs, which then builds only the ring clock's tree. The stock repair after
# the tree reads port budgets against ideal clocks, so the hook sources the SDC
# again with the tree built and repairs then.
export PRE_CTS_TCL = $(GLC_SCRIPTS)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GLC_SCRIPTS)/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(GLC_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(GLC_SCRIPTS)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(GLC_SCRIPTS)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(GLC_SCRIPTS)/release_tracks.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(GLC_SCRIPTS)/final_pre.tcl

# repair
# Global-route estimates read setup and hold about 13 ps better than the
# routed, extracted block (run b1), and run r7 missed setup by 5.5 ps after a
# global-route repair to 0 ps. The margins cover that gap, so that the route
# stage itself meets timing. Slew and capacitance get a 20% margin at global
# route for the same reason: 79 clock-gate SE pins read up to 15% over the limit
# after routing in run r7.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
