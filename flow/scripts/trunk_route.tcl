# One round a run: GLC_TRUNK_ROUND (from 0) names the round. Round 0 reads the
# global-route database, each later round the database of the round before.
# The router keeps the obstructions it read at its first call for the rest of
# a session (trial t2b: the second round's shorts lay on the first round's
# obstructions, which had been removed from the database), so each round runs
# in a session of its own.
set this_round [expr {[info exists ::env(GLC_TRUNK_ROUND)] ? $::env(GLC_TRUNK_ROUND) : 0}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$this_round == 0} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  load_design 5_1_trunk_round_[expr {$this_round - 1}].odb 5_1_grt.sdc
}
set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
source [file join $scripts trunk_wiring.tcl]
set block [ord::get_db_block]

# trunk nets alone
# Every other signal net is destroyed in this copy, so the detailed router
# meets only the trunk, the supply grid and the unconnected pins of the cells,
# which it treats as obstructions. The trunk then finds its M6 and M7 tracks
# and the column above each pin before any other net takes them.
# The trunk is found on the global-route database, in round 0, and its names
# are kept for the later rounds: with the leaf nets gone, a net that feeds
# only clock gates would no longer read as trunk.
set names_file $::env(RESULTS_DIR)/5_1_trunk_nets.txt
if {$this_round == 0} {
  set trunks [glc_trunk_nets]
  set handle [open $names_file w]
  foreach net $trunks {
    puts $handle [$net getName]
  }
  close $handle
} else {
  set handle [open $names_file]
  set trunks {}
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk_route: trunk net $name is missing from the round's database"
    }
    lappend trunks $net
  }
  close $handle
}
set keep {}
foreach net $trunks {
  dict set keep [$net getName] 1
}
# the spares are protected in the block, not in this copy
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_route: [llength $trunks] trunk nets kept, $removed other nets removed"

# lower layers only at the pins
# Alone, the router still joins trunk pins a micron or two apart on M2 and
# M3, since that costs less than the climb to M6 and back. M2 to M5 are
# therefore obstructed everywhere except a window around each trunk pin, at
# most the rule check's via-stack window (0.5 um), so every shape below M6
# stays within the window of one pin of its own net.
# - Two windows of one net that would meet are both cut back from the
#   midpoint between the pins, along the axis that parts them most, leaving a
#   gap that no wire crosses.
# - Windows of two nets that would meet are not cut, since a clock cell's
#   input and output pins lie a fraction of a micron apart and cut windows
#   leave their vias no room. The two nets are routed in different rounds
#   instead: the nets are coloured so that no two nets of one round have
#   windows within the gap of each other, and each round routes its own nets
#   with only their windows open, the nets of later rounds disconnected and
#   the wiring of earlier rounds in place.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $dbu)}]
set gap [expr {round(0.04 * $dbu)}]
# Two pins of one net closer than 0.3 um (GLC_TRUNK_MERGE, for trials) keep
# their whole windows. Cut apart (trial t2a), a window between pins in
# neighbouring rows left the via stacks too little room: the router stopped
# at 6 shorts of M3 across the gap. A wire that joins two such pins reaches
# at most 0.3 um plus a pin's height (0.08 to 0.2 um) past one of them, within
# the rule check's 0.5 um window.
set ::glc_trunk_merge [expr {round([expr {[info exists ::env(GLC_TRUNK_MERGE)] ? $::env(GLC_TRUNK_MERGE) : 0.3}] * $dbu)}]
set die [$block getDieArea]

proc glc_cut_windows {pins margin gap die} {
  set windows {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend windows [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
      [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
  }
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $pins $j] bx0 by0 bx1 by1
      lassign [lindex $windows $i] wa0 wa1 wa2 wa3
      lassign [lindex $windows $j] wb0 wb1 wb2 wb3
      if {$wb0 >= $wa2 + $gap || $wa0 >= $wb2 + $gap || $wb1 >= $wa3 + $gap || $wa1 >= $wb3 + $gap} {
        continue
      }
      set across [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set along [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {max($across, $along) < $::glc_trunk_merge} {
        continue
      }
      if {$across >= $along} {
        if {$bx0 >= $ax1} {
          set middle [expr {($ax1 + $bx0) / 2}]
          set wa2 [expr {max($ax1, min($wa2, $middle - $gap / 2))}]
          set wb0 [expr {min($bx0, max($wb0, $middle + $gap / 2))}]
        } else {
          set middle [expr {($bx1 + $ax0) / 2}]
          set wb2 [expr {max($bx1, min($wb2, $middle - $gap / 2))}]
          set wa0 [expr {min($ax0, max($wa0, $middle + $gap / 2))}]
        }
      } else {
        if {$by0 >= $ay1} {
          set middle [expr {($ay1 + $by0) / 2}]
          set wa3 [expr {max($ay1, min($wa3, $middle - $gap / 2))}]
          set wb1 [expr {min($by0, max($wb1, $middle + $gap / 2))}]
        } else {
          set middle [expr {($by1 + $ay0) / 2}]
          set wb3 [expr {max($by1, min($wb3, $middle - $gap / 2))}]
          set wa1 [expr {min($ay0, max($wa1, $middle + $gap / 2))}]
        }
      }
      lset windows $i [list $wa0 $wa1 $wa2 $wa3]
      lset windows $j [list $wb0 $wb1 $wb2 $wb3]
    }
  }
  return $windows
}

# windows of each net, and the nets whose windows come within the gap
set names {}
set windows_of {}
set near {}
set round_of {}
set terms_of {}
set all {}
foreach net $trunks {
  set name [$net getName]
  lappend names $name
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set windows_of $name [glc_cut_windows $pins $margin $gap $die]
  dict set near $name {}
  foreach window [dict get $windows_of $name] {
    lappend all [concat $window [list $name]]
  }
}
set all [lsort -integer -index 0 $all]
set count [llength $all]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $all $i] ax0 ay0 ax1 ay1 a
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $all $j] bx0 by0 bx1 by1 b
    if {$bx0 >= $ax1 + $gap} {
      break
    }
    if {$a eq $b || $by0 >= $ay1 + $gap || $ay0 >= $by1 + $gap || $ax0 >= $bx1 + $gap} {
      continue
    }
    if {$b ni [dict get $near $a]} {
      dict lappend near $a $b
      dict lappend near $b $a
    }
  }
}

# colouring: nets with a port first (they keep their pins in every round),
# then the nets with most neighbours, each taking the lowest free round
proc glc_order {block near a b} {
  set pa [llength [[$block findNet $a] getBTerms]]
  set pb [llength [[$block findNet $b] getBTerms]]
  if {$pa != $pb} {
    return [expr {$pb - $pa}]
  }
  set da [llength [dict get $near $a]]
  set db [llength [dict get $near $b]]
  if {$da != $db} {
    return [expr {$db - $da}]
  }
  return [string compare $a $b]
}
# GLC_TRUNK_OBSTRUCT = 0 routes every trunk net in one round with no
# obstruction, the trunk alone as the only difference from the block's route
set obstruct [expr {[info exists ::env(GLC_TRUNK_OBSTRUCT)] ? $::env(GLC_TRUNK_OBSTRUCT) : 1}]
set rounds 0
foreach name [lsort -command [list glc_order $block $near] $names] {
  set taken {}
  foreach other [dict get $near $name] {
    if {[dict exists $round_of $other]} {
      lappend taken [dict get $round_of $other]
    }
  }
  set round 0
  while {$round in $taken} {
    incr round
  }
  if {$round > 0 && [llength [[$block findNet $name] getBTerms]] > 0} {
    error "trunk_route: $name has a port and meets another port's net"
  }
  if {!$obstruct} {
    set round 0
  }
  dict set round_of $name $round
  set rounds [expr {max($rounds, $round + 1)}]
}
puts "trunk_route: [llength $names] trunk nets in $rounds rounds"
foreach name $names {
  puts "trunk_route: round [expr {[dict get $round_of $name] + 1}]: $name"
}

# each net's pins, kept while it is disconnected
foreach name $names {
  set terms {}
  foreach iterm [[$block findNet $name] getITerms] {
    lappend terms $iterm
  }
  dict set terms_of $name $terms
}

proc glc_free_spans {windows low high left right} {
  set spans {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y0 <= $low && $y1 >= $high} {
      lappend spans [list $x0 $x1]
    }
  }
  set blocked {}
  set x $left
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend blocked [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $right} {
    lappend blocked [list $x $right]
  }
  return $blocked
}

# obstructions on M2 to M5 outside the given windows
proc glc_obstruct {block windows die} {
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set open {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set next {}
    foreach span [glc_free_spans $windows $low $high [$die xMin] [$die xMax]] {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $low
      }
    }
    dict for {span start} $open {
      lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $low]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] [lindex $edges end]]
  }
  set made {}
  foreach name {M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rectangle $rectangles {
      lappend made [odb::dbObstruction_create $block $layer {*}$rectangle]
    }
  }
  return $made
}

# this round
# Nets of later rounds are disconnected while the round routes and connected
# again before the database is written. Nets of earlier rounds hold their
# wiring as FIXED.
# A repair round (GLC_TRUNK_REPAIR names one net) comes after the last
# round: that net's wiring is removed and it is routed again alone, with only
# its own windows open. Within a round, a net may pass through the window of
# another net of the round; trial t2c left 3 shapes of clock_root_net on M5
# inside the window of clock_tap_3_3_net's pin, more than 5 um from its own.
set report $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
set round $this_round
set repair [expr {[info exists ::env(GLC_TRUNK_REPAIR)] ? $::env(GLC_TRUNK_REPAIR) : ""}]
if {$repair ne ""} {
  if {$round < $rounds || $repair ni $names} {
    error "trunk_route: repair of $repair asked for in round [expr {$round + 1}] of $rounds"
  }
  set net [$block findNet $repair]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireType ROUTED
  dict set round_of $repair $round
} elseif {$round >= $rounds} {
  error "trunk_route: round [expr {$round + 1}] asked for, the trunk has $rounds"
}
set windows {}
set nets 0
set done {}
foreach name $names {
  set net_round [dict get $round_of $name]
  if {$net_round > $round} {
    foreach iterm [dict get $terms_of $name] {
      $iterm disconnect
    }
  } elseif {$net_round == $round} {
    incr nets
    lappend done $name
    set windows [concat $windows [dict get $windows_of $name]]
  } elseif {[[$block findNet $name] getWireType] ne "FIXED"} {
    error "trunk_route: $name of round [expr {$net_round + 1}] is not held as fixed"
  }
}
set obstructions {}
if {$obstruct} {
  set obstructions [glc_obstruct $block $windows $die]
}
puts "trunk_route: round [expr {$round + 1}] of $rounds, $nets nets, [llength $windows] pin windows,\
  [expr {[llength $obstructions] / 4}] obstructions on each of M2 to M5"
# GLC_TRUNK_ROUTE_ARGS adds router options, such as -drc_report_iter_step 1
# to keep every pass's violations
file delete $report-$round
detailed_route -output_drc $report-$round -verbose 1 \
  {*}[expr {[info exists ::env(GLC_TRUNK_ROUTE_ARGS)] ? $::env(GLC_TRUNK_ROUTE_ARGS) : ""}]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set clean [expr {[file exists $report-$round] && [file size $report-$round] == 0}]

# The round's wiring becomes FIXED. Left ROUTED, its shapes in its own windows
# would lie under the next round's obstructions, and the router would count
# each as a short and tear the net up again.
write_def $::env(OBJECTS_DIR)/5_1_trunk_round_$round.def
glc_fixed_wiring $::env(OBJECTS_DIR)/5_1_trunk_round_$round.def $done \
  $::env(OBJECTS_DIR)/5_1_trunk_round_${round}_fixed.def
foreach name $names {
  if {[dict get $round_of $name] > $round} {
    set net [$block findNet $name]
    foreach iterm [dict get $terms_of $name] {
      $iterm connect $net
    }
  }
}
write_db $::env(RESULTS_DIR)/5_1_trunk_round_$round.odb
set handle [open $::env(RESULTS_DIR)/5_1_trunk_rounds.txt w]
puts $handle $rounds
close $handle
puts "trunk_route: round [expr {$round + 1}] of $rounds: wiring of [llength $done] nets held as fixed"
if {$round + 1 >= $rounds} {
  write_db $::env(RESULTS_DIR)/5_1_trunk.odb
  write_def $::env(RESULTS_DIR)/5_1_trunk.def
}

# the trunk is held fixed in the block's route, so it must be clean alone
if {!$clean} {
  error "trunk_route: round [expr {$round + 1}] ends with violations, see $report-$round"
}
