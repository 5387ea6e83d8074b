source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(GLC_ECO_TIMING_DB)
load_design $name.odb $name.sdc

# parasitics by corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set label $::env(GLC_ECO_TIMING_LABEL)
foreach corner $::env(CORNERS) {
  puts [format "eco_metal timing %s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
