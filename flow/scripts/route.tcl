source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_trunk.odb 5_1_grt.sdc
set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
set_propagated_clock [all_clocks]

# every net but the trunk, with the flow's own router settings
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
glc_release_trunk [glc_trunk_nets]
source [file join $scripts release_tracks.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
