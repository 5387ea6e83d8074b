set block [ord::get_db_block]
set tech [ord::get_db_tech]

# V5 cuts between the M5 straps and the M6 lines
# pdngen holds the V5 end-of-line enclosure against a 0.032 um M6 line and builds
# no via there, so one VIA56, the kit's single-cut via for minimum-width M5 to M6
# connections, is placed at every crossing of a strap and a line of one net.
set via [$tech findVia VIA56]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set lines {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        M5 { lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
        M6 { lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach line $lines {
    lassign $line line_x0 line_y0 line_x1 line_y1
    set y [expr {($line_y0 + $line_y1) / 2}]
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set x [expr {($strap_x0 + $strap_x1) / 2}]
      if {$x > $line_x0 && $x < $line_x1 && $y > $strap_y0 && $y < $strap_y1} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr added
      }
    }
  }
}
puts "pdn: added $added V5 cuts between M5 straps and M6 lines"
if {$added == 0} {
  error "pdn: no M5 strap reaches an M6 line"
}

# reserved track footprints
# A supply shape fails when it comes closer to a reserved track's minimum-width
# wire than the kit's spacing for the shape's width (0.032 um, 0.072 um wider).
set ::glc_spine [dict create]
foreach {layer_name axis} {M6 y M7 x} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $positions 0]
  set pitch [$layer getPitch]
  set centers {}
  foreach position $positions {
    if {($position - $origin) / $pitch % 4 == 0} {
      lappend centers $position
    }
  }
  dict set ::glc_spine $layer_name [list $axis $centers [expr {[$layer getWidth] / 2}] [$layer getWidth] [$layer getSpacing]]
}

proc reserved_violation {layer_name low high} {
  lassign [dict get $::glc_spine $layer_name] axis centers half min_width min_spacing
  set width [expr {$high - $low}]
  set spacing [expr {$width > $min_width ? 72 : $min_spacing}]
  foreach center $centers {
    if {$low < $center + $half + $spacing && $high > $center - $half - $spacing} {
      return $center
    }
  }
  return ""
}

# every supply shape on M6 and M7
set checked 0
set failures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes {}
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] via_x via_y
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend shapes [$layer getName] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
              [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]
          }
        }
      } else {
        lappend shapes [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
      foreach {layer_name x0 y0 x1 y1} $shapes {
        if {![dict exists $::glc_spine $layer_name]} {
          continue
        }
        incr checked
        if {[lindex [dict get $::glc_spine $layer_name] 0] eq "y"} {
          set hit [reserved_violation $layer_name $y0 $y1]
        } else {
          set hit [reserved_violation $layer_name $x0 $x1]
        }
        if {$hit ne ""} {
          lappend failures "[$net getName] $layer_name ($x0 $y0) ($x1 $y1) near reserved track $hit"
        }
      }
    }
  }
}
foreach failure [lrange $failures 0 19] {
  puts "pdn: $failure"
}
puts "pdn: $checked supply shapes on M6 and M7, [llength $failures] too close to a reserved track"
if {$checked == 0 || [llength $failures] > 0} {
  error "pdn: the grid breaks the spine tracks"
}
