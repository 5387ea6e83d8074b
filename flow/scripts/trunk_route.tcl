source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# trunk alone
# Every other signal net is made special for this route, so the router reads
# it as fixed and routes only the trunk.
set trunks [glc_trunk_nets]
foreach net $trunks {
  set is_trunk([$net getName]) 1
}
# The router stops on a guide of a special net, so the held nets' guides are
# kept aside and put back after this route.
set held {}
set kept {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists is_trunk([$net getName])]} {
    $net setSpecial
    lappend held $net
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
}
puts "trunk_route: [llength $trunks] trunk nets routed alone, [llength $held] nets held, [llength $kept] guides kept aside"

# M2 to M5 blocked outside the pin stacks
# A window of 0.4 um around each trunk pin stays open for its via stack, inside
# the 0.5 um that the rule check allows a stack.
set margin [expr {int(0.4 * $dbu)}]
set windows {}
foreach net $trunks {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    lappend windows [list [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
      [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]]
  }
}
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set blocked {}
set layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
for {set slab 0} {$slab < [llength $edges] - 1} {incr slab} {
  set low [lindex $edges $slab]
  set high [lindex $edges [expr {$slab + 1}]]
  set open {}
  foreach window $windows {
    if {[lindex $window 1] < $high && [lindex $window 3] > $low} {
      lappend open [list [lindex $window 0] [lindex $window 2]]
    }
  }
  set x [$die xMin]
  foreach interval [lsort -integer -index 0 $open] {
    lassign $interval left right
    if {$left > $x} {
      foreach layer $layers {
        lappend blocked [odb::dbObstruction_create $block $layer $x $low $left $high]
      }
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$die xMax]} {
    foreach layer $layers {
      lappend blocked [odb::dbObstruction_create $block $layer $x $low [$die xMax] $high]
    }
  }
}
puts "trunk_route: [llength $windows] pin windows, [llength $blocked] obstructions on M2 to M5"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt -droute_end_iter 64 -verbose 1

# the trunk held for the full route
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}
foreach item $kept {
  lassign $item net layer via_layer x1 y1 x2 y2 congested jumper connected
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
}
set unrouted {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "trunk_route: [llength $unrouted] trunk nets left unrouted: [lrange $unrouted 0 9]"
}
puts "trunk_route: [glc_hold_trunk $trunks] trunk shapes held"
orfs_write_db $::env(RESULTS_DIR)/5_1_trunk.odb
