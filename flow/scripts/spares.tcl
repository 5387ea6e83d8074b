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
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# targets: registers and macro signal pins
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set box [$inst getBBox]
    lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set targets [lsort -integer -index 1 [lsort -integer -index 0 $targets]]

# one module per grid cell that holds targets, at their centroid
# The grid is 32 x 20 um. Any target left farther than 16 um from every module
# gets a module of its own, so that legalisation keeps every register and
# macro pin within 20 um of one.
set pitch_x [expr {32 * $dbu}]
set pitch_y [expr {20 * $dbu}]
set reach [expr {16 * $dbu}]
set cells [dict create]
foreach target $targets {
  lassign $target x y
  set key [list [expr {($x - [$core xMin]) / $pitch_x}] [expr {($y - [$core yMin]) / $pitch_y}]]
  dict lappend cells $key $target
}
set anchors {}
foreach key [lsort -dictionary [dict keys $cells]] {
  set sum_x 0
  set sum_y 0
  set members [dict get $cells $key]
  foreach target $members {
    incr sum_x [lindex $target 0]
    incr sum_y [lindex $target 1]
  }
  lappend anchors [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set grid_modules [llength $anchors]
foreach target $targets {
  lassign $target x y
  set near 0
  foreach anchor $anchors {
    if {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend anchors $target
  }
}

# module cells in a row at the anchor
# Cells go side by side from the anchor's site, one site apart for the padding
# rule; detailed placement legalises them with the rest. Every input is on the
# module's tie net, outputs stay open, and nothing may resize or remove them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set module 0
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
    $inst setDoNotTouch 1
    incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
  }
  $tie_net setDoNotTouch 1
  incr module
}
global_connect
puts "spares: $module modules ($grid_modules on the grid), [expr {$module * ([llength $spare_kinds] / 2 + 1)}] cells"
