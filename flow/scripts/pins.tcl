source [file join [file dirname [info script]] banks.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# pin order
set order [dict create south {} west {} east {}]
set file [open $::env(GLC_PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin edge
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: $pin is not a port of [$block getName]"
  }
  dict lappend order $edge $pin
}
close $file
set listed [llength [concat {*}[dict values $order]]]
if {$listed != [llength [$block getBTerms]]} {
  error "pins: the order lists $listed pins, the block has [llength [$block getBTerms]]"
}

# vertex copy spans
# Each triangle corner's bus is spread under its own vertex copy, whose banks
# sit in row slots 4 and 5 (copy A), 6 and 7 (B), 8 and 9 (C).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set slot_box([bank_slot [$inst getName]]) [$inst getBBox]
  }
}
set spans [dict create]
foreach corner {0 1 2} {
  set west $slot_box([expr {4 + 2 * $corner}])
  set east $slot_box([expr {5 + 2 * $corner}])
  dict set spans tri_vertex$corner [list [$west xMin] [$east xMax]]
}

# track positions
# South pins go on M5 and side pins on M4, the vertical and horizontal layers
# below the spine layers. Pins of one group are spread evenly over whole tracks.
proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc spread {pins tracks low high} {
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $pins]
  set step [expr {double([llength $usable]) / $count}]
  if {$step < 2} {
    error "pins: [llength $pins] pins need two tracks each between $low and $high"
  }
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [lindex $pins $index] [lindex $usable [expr {int(($index + 0.5) * $step)}]]
  }
  return $placed
}

set m5 [track_positions M5 x]
set m4 [track_positions M4 y]
set pin_length 0.192

# south edge
set groups {}
foreach pin [dict get $order south] {
  regexp {^([^\[]+)} $pin -> bus
  if {[dict exists $spans $bus]} {
    set key $bus
  } else {
    set key before
  }
  dict lappend groups $key $pin
}
set first_copy [lindex [dict get $spans tri_vertex0] 0]
set locations [spread [dict get $groups before] $m5 [expr {[$core xMin] + 2 * $dbu}] [expr {$first_copy - 2 * $dbu}]]
foreach bus {tri_vertex0 tri_vertex1 tri_vertex2} {
  lassign [dict get $spans $bus] low high
  lappend locations {*}[spread [dict get $groups $bus] $m5 $low $high]
}
foreach {pin x} $locations {
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# west and east edges, beside the logic band
set low [expr {[$core yMin] + 2 * $dbu}]
set high [expr {[$slot_box(0) yMin] - 2 * $dbu}]
foreach {edge x} [list west [expr {$pin_length / 2}] east [expr {double([$die xMax]) / $dbu - $pin_length / 2}]] {
  foreach {pin y} [spread [dict get $order $edge] $m4 $low $high] {
    place_pin -pin_name $pin -layer M4 -location [list $x [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
  }
}
puts "pins: placed $listed pins"
