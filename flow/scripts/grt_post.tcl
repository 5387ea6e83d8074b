set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
source [file join $scripts macro_hold.tcl]

# one delay cell per macro input
# The global-route repair builds hold chains of several buffers at the macro
# inputs; each chain is merged into one delay cell here, before the detailed
# route, so that the routed block needs no repair for the rule. The hold margin
# is the flow's (HOLD_SLACK_MARGIN), since global-route estimates read hold
# about 13 ps better than extraction (run b1).
# The merge estimates each net that it edits from placement, and the estimator
# stops on an inconsistent state unless all nets are estimated that way first.
set block [ord::get_db_block]
estimate_parasitics -placement
global_route -start_incremental
glc_merge_macro_hold_chains $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "grt_post: %s setup %.1f ps, hold %.1f ps after the merge" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# trunk guides on M6 and M7
set trunks [glc_trunk_nets]
set created 0
foreach net $trunks {
  incr created [glc_trunk_guides $net]
}
puts "grt_post: [llength $trunks] trunk nets, $created guides made on M6, M7 and pin via stacks"
