set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] banks.tcl]

# macros by master
set banks {}
set index_tables {}
set tag_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram_256x64 { lappend index_tables $inst }
    fakeram7_64x28 { lappend tag_rams $inst }
  }
}
if {[llength $banks] != 10 || [llength $index_tables] != 1 || [llength $tag_rams] != 2} {
  error "macros: found [llength $banks] 256x128, [llength $index_tables] 256x64 and [llength $tag_rams] 64x28 macros"
}

# row order along the north edge, west to east
# Encoded banks b and vertex banks {copy bank} are given their slot in the row.
set slot_of [dict create]
foreach inst $banks {
  dict set slot_of $inst [bank_slot [$inst getName]]
}
set row [lsort -integer -stride 2 -index 1 $slot_of]
if {[lsort -unique [dict values $slot_of]] ne {0 1 2 3 4 5 6 7 8 9}} {
  error "macros: bank slots are [dict values $slot_of]"
}

# row geometry
# Each pair faces a shared channel and the pairs stand back to back. The
# channels share the width that the ten banks leave, up to 1.5 times the plan's.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr {([$core dx] - 10 * $bank_width) / 5}]
set channel [expr {min($channel, int(1.5 * $::env(GLC_CHANNEL) * $dbu))}]
set row_width [expr {10 * $bank_width + 5 * $channel}]
set x [expr {[$core xMin] + ([$core dx] - $row_width) / 2}]
set x [expr {$x - $x % 54}]
set top [$core yMax]

# M4 pin alignment
# The banks' pins are on M4, so every macro is moved down until its clock pin
# sits on an M4 track. A mirrored bank needs an offset of half a pitch.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

proc place_on_track {inst x y orient} {
  upvar m4_origin origin m4_pitch pitch
  $inst setOrient $orient
  $inst setLocation $x $y
  set clock_box [[$inst findITerm clk] getBBox]
  set center [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set shift [expr {($center - $origin) % $pitch}]
  $inst setLocation $x [expr {$y - $shift}]
  $inst setPlacementStatus FIRM
}

set channels {}
foreach {inst slot} $row {
  if {$slot % 2 == 0} {
    place_on_track $inst $x [expr {$top - $bank_height}] R180
    set x [expr {$x + $bank_width}]
    lappend channels $x
    set x [expr {$x + $channel}]
  } else {
    place_on_track $inst $x [expr {$top - $bank_height}] MX
    set x [expr {$x + $bank_width}]
  }
  puts [format "macros: %-60s slot %d at %.3f %.3f %s" [$inst getName] $slot \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}
set row_bottom [expr {$top - $bank_height - $m4_pitch}]

# logic band macros
# The index table stands under the middle vertex copy with its clock and address
# at its north end, because its read data addresses all three copies. The tag
# RAMs stand under the two encoded pairs, next to the fill and miss logic.
set band_gap [expr {int(4.0 * $dbu)}]
set index_table [lindex $index_tables 0]
set index_master [$index_table getMaster]
set index_x [expr {[lindex $channels 3] + $channel / 2 - [$index_master getWidth] / 2}]
set index_x [expr {$index_x - $index_x % 54}]
place_on_track $index_table $index_x [expr {$row_bottom - $band_gap - [$index_master getHeight]}] R0

set tag_master [[lindex $tag_rams 0] getMaster]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_rams] pair {0 1} {
  set tag_x [expr {[lindex $channels $pair] + $channel / 2 - [$tag_master getWidth] / 2}]
  set tag_x [expr {$tag_x - $tag_x % 54}]
  place_on_track $inst $tag_x [expr {$row_bottom - $band_gap - [$tag_master getHeight]}] R0
}
foreach inst [concat $index_tables $tag_rams] {
  if {[[$inst getBBox] yMin] < [$core yMin]} {
    error "macros: [$inst getName] does not fit in the logic band"
  }
  puts [format "macros: %-60s at %.3f %.3f %s" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}

# soft blockages in the channels
# Global placement keeps logic out of the channels, which carry each pair's
# read and write data, while repair may still put buffers there.
foreach left $channels {
  set blockage [odb::dbBlockage_create $block $left [expr {$top - $bank_height}] [expr {$left + $channel}] $top]
  $blockage setSoft
}
puts [format "macros: channel %.3f um, row %.3f um wide, row bottom %.3f um" \
  [expr {double($channel) / $dbu}] [expr {double($row_width) / $dbu}] [expr {double($top - $bank_height) / $dbu}]]
