set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare module contents
set spare_kinds {
  dff SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  hb HB4xp67_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# registers and macro pin groups
# A macro's pin group is its signal pins within one 20 um stretch of the pin
# edge, taken at their centre.
set registers {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set origin [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups [list [$inst getName] [expr {($y - $origin) / (20 * $dbu)}]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    }
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set targets $registers
foreach key [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $key]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    incr sum_x [lindex $pin 0]
    incr sum_y [lindex $pin 1]
  }
  lappend targets [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# modules on a grid over the registers
# The grid is at most 25 x 20 um, so no point of the register area is more than
# 16 um from a grid point; points with no register within 16 um are dropped.
# Legalisation then keeps every register within 20 um of a module.
set reach [expr {16 * $dbu}]
proc glc_near {point anchors reach} {
  foreach anchor $anchors {
    if {hypot([lindex $anchor 0] - [lindex $point 0], [lindex $anchor 1] - [lindex $point 1]) <= $reach} {
      return 1
    }
  }
  return 0
}
set xs [lsort -integer [lmap point $registers {lindex $point 0}]]
set ys [lsort -integer [lmap point $registers {lindex $point 1}]]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set columns [expr {max(1, int(ceil(double([lindex $xs end] - $x0) / (25 * $dbu))))}]
set rows [expr {max(1, int(ceil(double([lindex $ys end] - $y0) / (20 * $dbu))))}]
set step_x [expr {double([lindex $xs end] - $x0) / $columns}]
set step_y [expr {double([lindex $ys end] - $y0) / $rows}]
set anchors {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set anchor [list [expr {int($x0 + ($column + 0.5) * $step_x)}] [expr {int($y0 + ($row + 0.5) * $step_y)}]]
    if {[glc_near $anchor $registers $reach]} {
      lappend anchors $anchor
    }
  }
}
set grid_modules [llength $anchors]

# denser cover over the ring node
# The ring node's registers share the west end of the band with the fill
# registers, so they get modules within 10 um as well, for fixes in the ring
# clock's domain.
set ring_reach [expr {10 * $dbu}]
set ring_registers {}
foreach inst [$block getInsts] {
  if {[string match ring_node.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend ring_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# modules for what the grid leaves
# Each added module goes to the point, among the targets left and the
# midpoints of pairs of them, that reaches the most of them, so that one module
# serves the facing pins of a macro pair across their channel.
foreach {cover distance} [list $targets $reach $ring_registers $ring_reach] {
  set left {}
  foreach target [lsort -integer -index 1 [lsort -integer -index 0 $cover]] {
    if {![glc_near $target $anchors $distance]} {
      lappend left $target
    }
  }
  while {[llength $left] > 0} {
    set candidates $left
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] xa ya
      for {set j [expr {$i + 1}]} {$j < [llength $left]} {incr j} {
        lassign [lindex $left $j] xb yb
        if {hypot($xa - $xb, $ya - $yb) <= 2 * $distance} {
          lappend candidates [list [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
        }
      }
    }
    set best ""
    set best_count 0
    foreach candidate $candidates {
      set count 0
      foreach target $left {
        if {hypot([lindex $candidate 0] - [lindex $target 0], [lindex $candidate 1] - [lindex $target 1]) <= $distance} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend anchors $best
    set left [lmap target $left {expr {[glc_near $target [list $best] $distance] ? [continue] : $target}}]
  }
}

# at least the module count of release 1.3
# The count above follows the placement, so a new placement can give fewer.
# Each added module goes to the register farthest from every module, where a
# fix would otherwise run longest.
set least $::env(GLC_SPARE_MODULES)
set covering_modules [llength $anchors]
while {[llength $anchors] < $least} {
  set best ""
  set best_distance -1
  foreach register $registers {
    set distance inf
    foreach anchor $anchors {
      set distance [expr {min($distance, hypot([lindex $anchor 0] - [lindex $register 0], [lindex $anchor 1] - [lindex $register 1]))}]
    }
    if {$distance > $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  lappend anchors $best
}

# module cells in a row at the anchor
# Cells go side by side from the anchor's site, one site apart for the padding
# rule; detailed placement legalises them with the rest. Every input is on the
# module's tie net, outputs stay open, and nothing may resize or remove them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set module 0
set spares {}
set tie_nets {}
foreach anchor $anchors {
  lassign $anchor x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set tie [odb::dbInst_create $block $tie_master spare_${module}_tie]
  set tie_net [odb::dbNet_create $block spare_${module}_tie]
  [$tie findITerm L] connect $tie_net
  set row_cells [list $tie]
  foreach {kind name} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${module}_$kind]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend row_cells $inst
  }
  set width 0
  foreach inst $row_cells {
    incr width [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  foreach inst $row_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  lappend spares {*}$row_cells
  lappend tie_nets $tie_net
  incr module
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: $module modules ($grid_modules on the grid, [expr {$module - $covering_modules}] added to reach $least),\
  [expr {$module * ([llength $spare_kinds] / 2 + 1)}] cells"
