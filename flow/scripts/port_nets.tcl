# port nets named as their ports
# The global-route stage puts a buffer behind each port that met logic, on a
# new net between port and buffer, and leaves the port's old net, which may
# bear the port's name, on the buffer's other side. A netlist written from the
# database then joins that old net and the port by name, so that the buffer's
# input is left undriven and the port meets the buffer's output (sign-off's
# structure check on run r8). Each port's net takes the port's name here, and
# a net that had it is renamed.
proc glc_name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set base [string map {[ _ ] {}} $name]_core
      set free $base
      set serial 0
      while {[$block findNet $free] ne "NULL"} {
        set free ${base}_[incr serial]
      }
      if {![$other rename $free]} {
        error "port_nets: net $name could not be renamed to $free"
      }
    }
    set old [$net getName]
    if {![$net rename $name]} {
      error "port_nets: net $old of port $name could not be renamed"
    }
    puts "port_nets: port $name on net $old, renamed[expr {$other ne "NULL" ? ", the net of that name now [$other getName]" : ""}]"
    incr renamed
  }
  puts "port_nets: $renamed port nets renamed"
}
