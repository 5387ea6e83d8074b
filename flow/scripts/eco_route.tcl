source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set scripts [file dirname [info script]]
set_propagated_clock [all_clocks]

# the changed nets, with the flow's own router settings
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
source [file join $scripts release_tracks.tcl]
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# slack from a fresh extraction, read by corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_route.spef
}
set ::clock_tree_built 1
read_sdc [file normalize [file join $scripts .. .. constraints glc.sdc]]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  puts [format "eco_route: %s setup %.1f ps (tns %.1f), hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
