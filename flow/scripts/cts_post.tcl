set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
source [file join $scripts clock_tree.tcl]
set_propagated_clock [all_clocks]
glc_tree_report built

# trunk layers and leaf trim
# Timing is read only with parasitics estimated after each edit of the
# database, or the estimator stops on an inconsistent state.
estimate_parasitics -placement
source [file join $scripts trunk_layers.tcl]
# Macros aim at 18 ps ahead of their feeders: on run r7 the extracted lead was
# 3 ps smaller than the placement estimate on average, so the routed leads land
# near the middle of the 0 to 30 ps window.
glc_trim macro_tap 6 18 2
glc_trim group 8 18 3
glc_trim leaf 6 18 4
detailed_placement
glc_tree_report trimmed

# chains by leaf clock net
set ::clock_tree_built 1
source [file join $scripts scan_stitch.tcl]

write_db $::env(RESULTS_DIR)/4_1_cts_balanced.odb

# port budgets follow the tree
read_sdc [file normalize [file join $scripts .. .. constraints glc.sdc]]
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
