# trunk wiring held as FIXED
# glc_fixed_wiring reads the NETS of a DEF with its ROUTED statements made
# FIXED, into a database of its own, and gives each named net of the current
# block that wiring in place of its own, with the net marked FIXED. The router
# holds FIXED wiring exactly (make wiring-case), and reports no violation
# between two fixed shapes, such as a fixed wire and an obstruction.
# A named net without wiring in the DEF stops the caller.
proc glc_fixed_wiring {path names copy} {
  set block [ord::get_db_block]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    error "trunk_wiring: no NETS section in $path"
  }
  set nets [string map {"+ ROUTED " "+ FIXED "} [string range $text $start $end]]
  set handle [open $copy w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$nets[string range $text [expr {$end + 1}] end]"
  close $handle

  set source_db [odb::dbDatabase_create]
  odb::read_lef $source_db $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    odb::read_lef $source_db $lef
  }
  if {[odb::read_def [$source_db getTech] $copy] eq "NULL"} {
    error "trunk_wiring: $copy could not be read"
  }
  set source [[$source_db getChip] getBlock]
  set written 0
  foreach name $names {
    set net [$block findNet $name]
    set from [$source findNet $name]
    if {$net eq "NULL" || $from eq "NULL" || [$from getWire] eq "NULL"} {
      odb::dbDatabase_destroy $source_db
      error "trunk_wiring: net $name has no wiring in $path"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$from getWire]
    $net setWireType FIXED
    incr written
  }
  odb::dbDatabase_destroy $source_db
  return $written
}
