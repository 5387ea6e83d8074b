set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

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

# cut enclosure of the supply vias
# The ASAP7 design rule manual, sections 3.13 to 3.19, asks for a minimum
# enclosure of every cut by the metal below and above on two opposite sides.
# Here each rule's larger figure stands on both sides of the pair (cut layer:
# below above, in nm), which is stricter than V1's 5 & 2 and 5 & 0. pdngen's generated arrays for M7 to M8 and M8
# to M9 have no enclosure of their own on M7 and M8, and pdngen ends a supply
# line at its last via, so a line that ends inside the stripe above it leaves
# its last cut at the line's end. Each array is measured against its own pads
# and against the net's straps and lines that cover it whole; where neither
# direction holds the enclosure, the covering line is lengthened past the
# array by the rule's value.
set enclosure_rules {V1 {5 5} V2 {5 5} V3 {5 11} V4 {11 11} V5 {11 11} V6 {11 11} V7 {11 11} V8 {20 20}}
set bucket [expr {4 * $dbu}]
set ::glc_supply_rects [dict create]
proc supply_rect_add {net layer x0 y0 x1 y1} {
  upvar bucket bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend ::glc_supply_rects "$net $layer $bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}
# rectangle that covers box grown by (dx, dy), or an empty list
proc supply_cover {net layer pads box dx dy} {
  upvar bucket bucket
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $dx}]
  set x1 [expr {$x1 + $dx}]
  set y0 [expr {$y0 - $dy}]
  set y1 [expr {$y1 + $dy}]
  set key "$net $layer [expr {(($x0 + $x1) / 2) / $bucket}] [expr {(($y0 + $y1) / 2) / $bucket}]"
  set rects $pads
  if {[dict exists $::glc_supply_rects $key]} {
    lappend rects {*}[dict get $::glc_supply_rects $key]
  }
  foreach rect $rects {
    lassign $rect r0 s0 r1 s1
    if {$r0 <= $x0 && $s0 <= $y0 && $r1 >= $x1 && $s1 >= $y1} {
      return $rect
    }
  }
  return {}
}
# every supply via, and an index of every supply shape that is not a via, read
# from the database
set via_shapes [dict create]
proc read_supply_shapes {} {
  upvar block block tech tech bucket bucket via_shapes via_shapes supply_vias supply_vias
  set ::glc_supply_rects [dict create]
  set supply_vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          supply_rect_add $net_name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set via_name [$via getName]
        if {![dict exists $via_shapes $via_name]} {
          # cut layer, the cuts' bounding box, and the pads below and above
          set layers [dict create]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
              continue
            }
            set name [$layer getName]
            if {[$layer getType] eq "CUT"} {
              set cut_layer $name
            }
            if {[dict exists $layers $name]} {
              lassign [dict get $layers $name] b0 c0 b1 c1
              dict set layers $name [list [expr {min($b0, [$box xMin])}] [expr {min($c0, [$box yMin])}] \
                [expr {max($b1, [$box xMax])}] [expr {max($c1, [$box yMax])}]]
            } else {
              dict set layers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          set below [[[$tech findLayer $cut_layer] getLowerLayer] getName]
          set above [[[$tech findLayer $cut_layer] getUpperLayer] getName]
          dict set via_shapes $via_name [list $cut_layer [dict get $layers $cut_layer] \
            $below [dict get $layers $below] $above [dict get $layers $above]]
        }
        lassign [$sbox getViaXY] x y
        lappend supply_vias [list $net_name $swire $x $y $via_name]
      }
    }
  }
}
proc shifted {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}
# supply arrays whose cuts miss the enclosure on both pairs of sides
proc short_enclosures {} {
  upvar supply_vias supply_vias via_shapes via_shapes enclosure_rules rules dbu dbu bucket bucket
  set short {}
  foreach supply_via $supply_vias {
    lassign $supply_via net_name swire x y via_name
    lassign [dict get $via_shapes $via_name] cut_layer cut_box below below_box above above_box
    set cuts [shifted $cut_box $x $y]
    foreach layer [list $below $above] pad [list $below_box $above_box] value [dict get $rules $cut_layer] {
      set grow [expr {round($value * $dbu / 1000.0)}]
      set pads [list [shifted $pad $x $y]]
      if {[supply_cover $net_name $layer $pads $cuts $grow 0] eq "" && [supply_cover $net_name $layer $pads $cuts 0 $grow] eq ""} {
        lappend short [list $net_name $swire $layer $cuts $grow $x $y $cut_layer]
      }
    }
  }
  return $short
}
read_supply_shapes
set short [short_enclosures]
set lengthened 0
foreach item $short {
  lassign $item net_name swire layer cuts grow x y cut_layer
  lassign $cuts x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set line [supply_cover $net_name $layer {} [list $x0 [expr {($y0 + $y1) / 2}] $x1 [expr {($y0 + $y1) / 2}]] 0 0]
    set patch [list $x0 [expr {$y0 - $grow}] $x1 [expr {$y1 + $grow}]]
    if {$line ne ""} {
      set patch [list [lindex $line 0] [lindex $patch 1] [lindex $line 2] [lindex $patch 3]]
    }
  } else {
    set line [supply_cover $net_name $layer {} [list [expr {($x0 + $x1) / 2}] $y0 [expr {($x0 + $x1) / 2}] $y1] 0 0]
    set patch [list [expr {$x0 - $grow}] $y0 [expr {$x1 + $grow}] $y1]
    if {$line ne ""} {
      set patch [list [lindex $patch 0] [lindex $line 1] [lindex $patch 2] [lindex $line 3]]
    }
  }
  lassign $patch p0 q0 p1 q1
  odb::dbSBox_create $swire $tech_layer $p0 $q0 $p1 $q1 STRIPE
  incr lengthened
  if {$lengthened <= 3} {
    puts [format "pdn: %s %s line lengthened at the %s array at (%.3f, %.3f)" $net_name $layer $cut_layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
# measured again from the database
read_supply_shapes
set still [llength [short_enclosures]]
puts "pdn: [llength $supply_vias] supply vias measured for cut enclosure, $lengthened lines lengthened, $still still short"
if {[llength $supply_vias] == 0 || $still > 0} {
  error "pdn: supply via cuts without their enclosure"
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
