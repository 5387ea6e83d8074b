set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine-safe M6 and M7 lines
# One VDD and one VSS line of minimum width every 32 tracks (2.048 um), each on
# the middle track of a free group (k mod 4 = 2), so the nearest reserved track
# is 0.096 um away edge to edge. pdngen counts a strap's offset from the core
# origin to its center line.
set track_pitch 0.064
set first_track 0.016
set line_width 0.032
set line_pitch [expr {32 * $track_pitch}]
set vdd_track 2
set vss_track 18
proc line_offset {origin} {
  upvar first_track first track_pitch pitch line_pitch period vdd_track track
  set center [expr {$first + $track * $pitch}]
  set offset [expr {fmod($center - $origin, $period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $period}]
  }
  return [format %.3f $offset]
}
set m6_offset [line_offset [expr {double([$core yMin]) / $dbu}]]
set m7_offset [line_offset [expr {double([$core xMin]) / $dbu}]]
set line_spacing [expr {($vss_track - $vdd_track) * $track_pitch - $line_width}]

# M5 straps on the M5 tracks
# The V5 cuts from these straps to the M6 lines are added after pdngen.
set m5_pitch 0.048
set m5_first 0.012
set m5_offset [expr {$m5_first + $m5_pitch * ceil(([$core xMin] / double($dbu) - $m5_first) / $m5_pitch) - [$core xMin] / double($dbu)}]
set m5_offset [format %.3f [expr {$m5_offset + 4 * $m5_pitch}]]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $line_width -spacing $line_spacing -pitch $line_pitch \
  -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $line_width -spacing $line_spacing -pitch $line_pitch \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.8 -pitch 12.8 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.8 -pitch 12.8 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The core M5 straps pass over every macro, and these grids drop vias from them
# onto the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
