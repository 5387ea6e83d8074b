# export: the routed database as DEF
# route: the edited DEF routed again on the global-route guides
set out $::env(GLC_CASE_DIR)
if {$::env(GLC_CASE_STEP) eq "export"} {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  write_def $out/routed.def
  exit
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $out/edited.def
read_guides $::env(RESULTS_DIR)/route.guide
set_thread_count 4
detailed_route -verbose 1 -droute_end_iter 64
write_def $out/rerouted.def
