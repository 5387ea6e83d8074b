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

# port hold buffers
# The port-hold stage names each load and its buffer count (port_hold.tcl).
# Placed cells are locked while the buffers are legalised, since the trunk's
# fixed wiring ends on the tree's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $scripts rules.tcl]
source [file join $scripts macro_hold.tcl]
source [file join $scripts macro_hold_shared.tcl]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# macro inputs behind more than one hold cell (macro_hold_shared.tcl), with
# the flow's hold margin at FF and the ECO stage's 10 ps of setup at SS
set_propagated_clock [all_clocks]
foreach name [glc_merge_shared_macro_hold $::env(HOLD_SLACK_MARGIN) 10] {
  [$block findInst $name] setPlacementStatus PLACED
}

# The first buffer of a port path goes half way between the net's driver and
# the load when they are more than 100 um apart, so that no wire that long is
# left on one stage. In run r23 the port buffer of scan_in[1] at the east edge
# drove 196 um to the buffers at its chain head, and sign-off read 348 ps of
# slew at the first buffer's input (limit 320 ps).
proc glc_net_source {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
set added {}
set halved 0
set file [open $::env(RESULTS_DIR)/5_1_port_hold.txt]
while {[gets $file line] >= 0} {
  lassign $line port instance pin count
  set load [[$block findInst $instance] findITerm $pin]
  set box [[$load getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set source [glc_net_source [$load getNet]]
  for {set index 0} {$index < $count} {incr index} {
    set name port_hold_[llength $added]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$load getNet]
    $load disconnect
    $load connect $net
    [$buffer findITerm Y] connect $net
    set bx $x
    set by $y
    if {$index == 0 && [llength $source] == 2} {
      lassign $source sx sy
      if {abs($sx - $x) + abs($sy - $y) > 100 * $dbu} {
        set bx [expr {($sx + $x) / 2}]
        set by [expr {($sy + $y) / 2}]
        incr halved
      }
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    lappend added [list $buffer $bx $by]
  }
}
close $file
puts "route_pre: $halved port paths with the first buffer half way to their driver"
global_connect
detailed_placement
global_route -end_incremental
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0.0
foreach entry $added {
  lassign $entry buffer x y
  lassign [$buffer getLocation] x_placed y_placed
  set moved [expr {max($moved, double(abs($x_placed - $x) + abs($y_placed - $y)) / [$block getDbUnitsPerMicron])}]
}
puts [format "route_pre: %d port hold buffers, placed at most %.1f um from their loads" [llength $added] $moved]

set names {}
foreach net [glc_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    error "route_pre: trunk net [$net getName] already carries wiring"
  }
  lappend names [$net getName]
}
set written [glc_fixed_wiring $::env(RESULTS_DIR)/5_1_trunk.def $names $::env(OBJECTS_DIR)/5_1_trunk_fixed.def]
puts "route_pre: $written of [llength $names] trunk nets take the trunk stage's route as fixed wiring"
