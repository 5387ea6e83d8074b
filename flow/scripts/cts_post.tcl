# port budgets follow the tree
set ::clock_tree_built 1
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints glc.sdc]]
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
