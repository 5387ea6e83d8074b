# spine obstructions and padding as in the base's route
set scripts [file dirname [info script]]
source [file join $scripts rules.tcl]

# only the change's nets without wiring
# The apply step took the wiring off the nets that gained or lost a pin (and
# the nets of pins listed for access), and the router must find every other
# net as the base's route left it.
set handle [open $::env(RESULTS_DIR)/5_1_eco_rerouted.txt]
set rerouted [split [string trim [read $handle]] \n]
close $handle
set unwired {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  } elseif {[$net getName] ni $rerouted} {
    incr held
  }
}
set strays {}
foreach name $unwired {
  if {$name ni $rerouted} {
    lappend strays $name
  }
}
if {[llength $strays] > 0} {
  error "eco_metal_route_pre: [llength $strays] nets outside the change have no wiring: [lrange $strays 0 9]"
}
puts "eco_metal_route_pre: [llength $unwired] nets of the change to route, $held nets keep their wiring"
