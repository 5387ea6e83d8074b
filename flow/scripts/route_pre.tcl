# trunk wiring into the block before the detailed route
# The trunk stage routes the trunk nets alone, on a copy of the global-route
# database (trunk_route.tcl), and writes that route as 5_1_trunk.def. Here its
# wiring is given to each trunk net of the block as FIXED, so that the
# detailed router holds it exactly and routes every other net around it. A
# trunk net missing from that route, or already carrying wiring in the block,
# stops the stage.
set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
source [file join $scripts trunk_wiring.tcl]

set names {}
foreach net [glc_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    error "route_pre: trunk net [$net getName] already carries wiring"
  }
  lappend names [$net getName]
}
set written [glc_fixed_wiring $::env(RESULTS_DIR)/5_1_trunk.def $names $::env(OBJECTS_DIR)/5_1_trunk_fixed.def]
puts "route_pre: $written of [llength $names] trunk nets take the trunk stage's route as fixed wiring"
