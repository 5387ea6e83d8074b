set scripts [file dirname [info script]]
source [file join $scripts clock_balance.tcl]

set_propagated_clock [all_clocks]

# macros and trunk
# Timing is read only with parasitics estimated after each edit of the
# database, or the estimator stops on an inconsistent state.
glc_attach_macro_clocks BUFx8_ASAP7_75t_L
estimate_parasitics -placement
source [file join $scripts trunk_layers.tcl]

# clock leaves
# Branches are balanced to within 7 ps, about half a delay buffer, and macros
# are held 20 ps ahead of the registers, which pays for part of their 50 ps
# input hold.
glc_balance_leaves core_clk BUFx2_ASAP7_75t_L 7 8 20
detailed_placement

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
