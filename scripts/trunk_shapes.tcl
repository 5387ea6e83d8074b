set root [file dirname [file dirname [file normalize [info script]]]]
set database [file normalize $::env(GLC_DB)]
set shapes_file [file normalize $::env(GLC_TRUNK_SHAPES)]
set ports core_clk
if {[info exists ::env(GLC_TRUNK_PORTS)] && $::env(GLC_TRUNK_PORTS) ne ""} {
  set ports $::env(GLC_TRUNK_PORTS)
}
if {![file exists $database]} {
  puts "trunk_shapes: FAIL no database at $database"
  exit 1
}
if {![info exists ::env(FLOW_HOME)]} {
  puts "trunk_shapes: FAIL FLOW_HOME is not set, so the kit's libraries can't be found"
  exit 1
}
set_thread_count 1
read_db $database

# buffers and inverters are told apart by their liberty functions
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${flavor}_SS_nldm_*]] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
source $root/flow/scripts/trunk.tcl

# trunk nets below the chosen ports
# glc_trunk_nets walks both clock ports, so the walk of trunk.tcl is started
# here from each chosen port alone.
set block [ord::get_db_block]
array unset ::glc_trunk
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "trunk_shapes: FAIL no clock port $port with a net"
    exit 1
  }
  glc_is_trunk [$bterm getNet]
}
set nets {}
foreach name [lsort [array names ::glc_trunk]] {
  if {$::glc_trunk($name)} {
    lappend nets [$block findNet $name]
  }
}

# outline and macros
set out [open $shapes_file w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    incr macros
  }
}

# wire shapes, vias as their metal and cut boxes
# A shape below M6 that lies within 0.5 um of a pin of its own net is marked
# as part of the pin's via stack, the allowance of the rule check.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $dbu)}]
set shapes 0
set unrouted 0
set off_trunk_layers 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set name [$net getName]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    lappend pins [list [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
      [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [$via getBoxes]
      } else {
        set x 0
        set y 0
        set boxes [list $shape]
      }
      foreach box $boxes {
        set layer [$box getTechLayer]
        set x0 [expr {[$box xMin] + $x}]
        set y0 [expr {[$box yMin] + $y}]
        set x1 [expr {[$box xMax] + $x}]
        set y1 [expr {[$box yMax] + $y}]
        set kind route
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni {M6 M7}} {
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
              set kind stack
              break
            }
          }
          if {$kind eq "route"} {
            incr off_trunk_layers
          }
        }
        puts $out "shape [$layer getName] $x0 $y0 $x1 $y1 $kind $name"
        incr shapes
      }
    }
  }
}
close $out

puts "trunk_shapes: [llength $nets] trunk nets below $ports, $unrouted without routing, $macros macros"
puts "trunk_shapes: $shapes shapes written to $shapes_file, $off_trunk_layers metal shapes off M6 and M7 away from pins"
if {[llength $nets] == 0 || $shapes == 0} {
  puts "trunk_shapes: FAIL no routed trunk shape found in $database"
  exit 1
}
