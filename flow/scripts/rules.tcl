set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# spine tracks on M6 and M7
# Tracks are counted from the die origin and every fourth one is reserved. The
# grid is read back from the database and held to the kit's pitch, so a change
# of make_tracks stops the run instead of shifting the spine.
foreach {layer_name axis} {M6 y M7 x} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set origin [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $origin}]
  if {$step != $pitch || $origin != $pitch / 4} {
    error "rules: $layer_name tracks start at $origin with pitch $step, expected [expr {$pitch / 4}] and $pitch (dbu)"
  }
  set reserved {}
  foreach position $positions {
    if {($position - $origin) / $pitch % 4 == 0} {
      lappend reserved $position
    }
  }
  set ::glc_reserved($layer_name) $reserved
  puts "rules: $layer_name pitch [expr {double($pitch) / $dbu}] um, first track [expr {double($origin) / $dbu}] um,\
    [llength $reserved] of [llength $positions] tracks reserved"

  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
      incr existing
    }
  }
  if {$existing > 0} {
    continue
  }
  set half [expr {$width / 2}]
  foreach position $reserved {
    if {$axis eq "y"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
    }
  }
}

# padding for cells with five or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set ::glc_padded_masters $padded
set_placement_padding -masters $padded -left 1 -right 1
puts "rules: one site of padding on [llength $padded] masters"

# supply pins of cells added since the grid was built
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}
