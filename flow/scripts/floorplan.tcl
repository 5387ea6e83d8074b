set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell and macro area of the netlist
# Flops that the scan swap will replace are counted at their scan twin's size,
# so the floorplan stage ends at the target utilization.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]
      && ![string match $::env(GLC_SCAN_EXCLUDE) [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# 2:1 outline on the 0.256 um tile grid
# The height solves (2h - 2m)(h - 2m) = area / utilization for the core inside margin m.
set utilization $::env(GLC_UTILIZATION)
set margin $::env(GLC_CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_target))) / 4.0}]
set height [expr {ceil($height / 0.256 - 1e-9) * 0.256}]

# The tile is fixed from release 1.0 on, since the GPU places the block 96
# times. The height above is then only reported: release 2.0's six macro clock
# gates, 28 um2, would have grown it by one step of the grid.
if {[info exists ::env(GLC_TILE_HEIGHT)] && $::env(GLC_TILE_HEIGHT) ne ""} {
  puts [format "floorplan: %.3f um of height at the target utilization, tile height %.3f um" $height $::env(GLC_TILE_HEIGHT)]
  set height $::env(GLC_TILE_HEIGHT)
}
set width [expr {$::env(GLC_ASPECT) * $height}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

puts [format "floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.2f%%" \
  $width $height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
