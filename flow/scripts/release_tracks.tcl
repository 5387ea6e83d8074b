set block [ord::get_db_block]
set die [$block getDieArea]

# spine obstructions
# Only full-length strips on M6 and M7 are taken away, so any other
# obstruction in the database stays.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set full_width [expr {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]}]
  set full_height [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]}]
  if {($layer eq "M6" && $full_width) || ($layer eq "M7" && $full_height)} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "release_tracks: removed $removed spine obstructions"
