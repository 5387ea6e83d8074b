set power_dir [file normalize $::env(GLC_POWER_DIR)]
set data_dir [file normalize $::env(GLC_BREAKDOWN_DATA)]
file mkdir $data_dir

# inputs as the power check named them
# The check's script holds absolute paths of the folder it ran in. Paths under
# that folder are taken from the folder given here, so that a moved or copied
# sign-off folder is read as a whole.
set check_script $power_dir/power/power.tcl
if {![file exists $check_script]} {
  puts "power_breakdown: FAIL $check_script is missing"
  exit 1
}
set handle [open $check_script]
set text [read $handle]
close $handle
foreach key {here odb spef annotate} {
  if {![regexp "set ::so::$key \"(\[^\"\]*)\"" $text -> check($key)]} {
    puts "power_breakdown: FAIL $check_script does not set ::so::$key"
    exit 1
  }
}
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> check(libs)]} {
  puts "power_breakdown: FAIL $check_script does not set ::so::libs"
  exit 1
}
set check_root [file dirname $check(here)]/
proc local_path {path} {
  global check_root power_dir
  if {[string first $check_root $path] == 0} {
    return $power_dir/[string range $path [string length $check_root] end]
  }
  return $path
}
set libraries [lmap library $check(libs) {local_path $library}]
set database [local_path $check(odb)]
set parasitics [local_path $check(spef)]
set activity [local_path $check(annotate)]
set constraints $power_dir/power/ports.sdc
foreach file [concat $libraries [list $database $parasitics $activity $constraints]] {
  if {![file exists $file]} {
    puts "power_breakdown: FAIL $file is missing"
    exit 1
  }
}

# load as the power check does
foreach library $libraries {
  read_liberty $library
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $constraints
namespace eval ::so {}
source $activity

# power per instance
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set sta_inst($name) $inst
  set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
}
puts "power_breakdown: [array size power] instances"

# cell kinds
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}
proc clock_input {master} {
  global clock_input_of
  set name [$master getName]
  if {![info exists clock_input_of($name)]} {
    set clock_input_of($name) ""
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          set clock_input_of($name) [$mterm getName]
        }
      }
    }
  }
  return $clock_input_of($name)
}
foreach inst [$block getInsts] {
  set name [plain $inst]
  set db_inst($name) $inst
  set master [$inst getMaster]
  set clock_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      set clock_pin [$mterm getName]
    }
  }
  if {[$master isBlock]} {
    set kind($name) macro
  } elseif {$clock_pin ne "" && [get_property $sta_inst($name) is_clock_gate]} {
    set kind($name) gate
    set through([$master getName]) $clock_pin
  } elseif {$clock_pin ne ""} {
    set kind($name) register
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set kind($name) fill
  } else {
    set kind($name) logic
  }
  if {$kind($name) in {macro register}} {
    set sink($name) $clock_pin
  }
}

# clock sources
# A clock net is one that reaches a clock port through buffers, inverters and
# clock gates alone. A register whose clock pin comes from anything else (the
# tie of a spare flop) has no source.
proc clock_source {net} {
  global source_of kind through
  set key [$net getName]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set source_of($key) {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$kind([plain $inst]) eq "gate"} {
      set input $through([$master getName])
    } else {
      set input [clock_input $master]
    }
    if {$input ne "" && [set upper [[$inst findITerm $input] getNet]] ne "NULL"} {
      set above [clock_source $upper]
      if {$above ne ""} {
        set source_of($key) [list [lindex $above 0] [expr {[lindex $above 1] + 1}]]
      }
    }
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source_of($key) [list [$bterm getName] 0]
      }
    }
  }
  return $source_of($key)
}

# nearest clock gate above a net
proc clock_gate {net} {
  global gate_of kind
  set key [$net getName]
  if {![info exists gate_of($key)]} {
    set gate_of($key) ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [clock_input [$inst getMaster]]
      if {$kind([plain $inst]) eq "gate"} {
        set gate_of($key) [plain $inst]
      } elseif {$input ne "" && [set upper [[$inst findITerm $input] getNet]] ne "NULL"} {
        set gate_of($key) [clock_gate $upper]
      }
    }
  }
  return $gate_of($key)
}

proc pin_activity {inst pin_name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return [lrange [get_property $pin activity] 0 1]
    }
  }
  error "[get_full_name $inst] has no pin $pin_name"
}

# registers and macros on the tree
set sinks [open $data_dir/sinks.tsv w]
puts $sinks [join {instance kind source leaf_driver gate clock_rate output_rate output_duty enable_duty} \t]
set unclocked 0
foreach name [lsort [array names sink]] {
  set iterm [$db_inst($name) findITerm $sink($name)]
  set net [$iterm getNet]
  lassign [pin_activity $sta_inst($name) $sink($name)] clock_rate
  set source ""
  set leaf ""
  set gate ""
  if {$net ne "NULL"} {
    set source [lindex [clock_source $net] 0]
    set driver [$net getFirstOutput]
    if {$source ne "" && $driver ne "NULL"} {
      set leaf [plain [$driver getInst]]
      set gate [clock_gate $net]
    }
  }
  if {$source eq "" && $clock_rate > 0} {
    puts "power_breakdown: FAIL $name/$sink($name) toggles but reaches no clock port through the tree"
    incr unclocked
  }
  set output_rate 0
  set output_duty 0
  set enable_duty ""
  if {$kind($name) eq "register"} {
    foreach pin [get_pins -of_objects $sta_inst($name)] {
      if {[get_property $pin direction] eq "output"} {
        lassign [get_property $pin activity] output_rate output_duty
      }
    }
  } elseif {[$db_inst($name) findITerm ce_in] ne "NULL"} {
    set enable_duty [lindex [pin_activity $sta_inst($name) ce_in] 1]
  }
  puts $sinks [join [list $name $kind($name) $source $leaf $gate $clock_rate $output_rate $output_duty \
    $enable_duty] \t]
}
close $sinks
if {$unclocked > 0} {
  exit 1
}

# clock network cells and nets
# Every net found above a clock pin has a source, and its driver belongs to the
# clock network. The switching power of the net is the driver's.
set nets [open $data_dir/clock_nets.tsv w]
puts $nets [join {net driver driver_cell source level register_pins macro_pins gate_pins buffer_pins register_cap_f
  macro_cap_f gate_cap_f buffer_cap_f pin_cap_f wire_cap_f wire_um} \t]
proc pin_cap {mterm} {
  global pin_cap_of scene
  set master [[$mterm getMaster] getName]
  set key $master/[$mterm getName]
  if {![info exists pin_cap_of($key)]} {
    set port [[sta::find_liberty_cell $master] find_liberty_port [$mterm getName]]
    set pin_cap_of($key) [$port capacitance $scene max]
  }
  return $pin_cap_of($key)
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach key [lsort [array names source_of]] {
  if {$source_of($key) eq ""} {
    continue
  }
  lassign $source_of($key) source level
  set net [$block findNet $key]
  set counts [dict create register 0 macro 0 gate 0 buffer 0]
  set caps [dict create register 0.0 macro 0.0 gate 0.0 buffer 0.0]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load_kind $kind([plain [$iterm getInst]])
    if {$load_kind ni {register macro gate}} {
      set load_kind buffer
    }
    dict incr counts $load_kind
    dict set caps $load_kind [expr {[dict get $caps $load_kind] + [pin_cap [$iterm getMTerm]]}]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name [plain [$driver getInst]]
    set driver_cell [[[$driver getInst] getMaster] getName]
    set clock_cell($driver_name) 1
    set sta_net ""
    foreach pin [get_pins -of_objects $sta_inst($driver_name)] {
      if {[get_property $pin direction] eq "output"} {
        set sta_net [$pin net]
      }
    }
  } else {
    set driver_name port:$source
    set driver_cell port
    set sta_net [sta::find_net [$net getName]]
  }
  if {$sta_net eq "" || $sta_net eq "NULL"} {
    puts "power_breakdown: FAIL the timer has no net [plain $net]"
    exit 1
  }
  set pin_cap [$sta_net pin_capacitance $scene max]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $step]} {
        set next [$step cget -point]
        if {![[$step cget -shape] isVia]} {
          incr length [expr {abs([$next getX] - $x) + abs([$next getY] - $y)}]
        }
        set x [$next getX]
        set y [$next getY]
      }
    }
  }
  puts $nets [join [list [plain $net] $driver_name $driver_cell $source $level {*}[dict values $counts] \
    {*}[dict values $caps] $pin_cap $wire_cap [expr {double($length) / $microns}]] \t]
}
close $nets

# clock gates
set gates [open $data_dir/gates.tsv w]
puts $gates "gate\tcell\tenable_rate\tenable_duty\tclock_rate\tgated_rate"
foreach name [lsort [array names kind]] {
  if {$kind($name) ne "gate"} {
    continue
  }
  set inst $sta_inst($name)
  lassign [pin_activity $inst ENA] enable_rate enable_duty
  lassign [pin_activity $inst CLK] clock_rate
  lassign [pin_activity $inst GCLK] gated_rate
  puts $gates [join [list $name [get_property $inst ref_name] $enable_rate $enable_duty $clock_rate $gated_rate] \t]
}
close $gates

# clock pin alone
# Every other signal pin of the registers and macros is held still and their
# power found again, which leaves the internal power that the clock edge alone
# draws, weighted by the same state probabilities.
# Reading an activity after a change propagates them all again, so every duty
# is read before the first change.
set still {}
foreach name [array names sink] {
  foreach pin [get_pins -of_objects $sta_inst($name)] {
    if {![$pin is_pwr_gnd] && [get_property $pin lib_pin_name] ne $sink($name)} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach name [array names sink] {
  set clock_only($name) [lindex [sta::instance_power $sta_inst($name) $scene] 0]
}

set cells [open $data_dir/cells.tsv w]
puts $cells "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
foreach name [lsort [array names power]] {
  if {![info exists kind($name)]} {
    puts "power_breakdown: FAIL $name is in the timer but not in the database"
    exit 1
  }
  set class $kind($name)
  if {[info exists clock_cell($name)] && $class eq "logic"} {
    set class clock
  }
  set clock_part ""
  if {[info exists clock_only($name)]} {
    set clock_part $clock_only($name)
  }
  puts $cells [join [list $name [get_property $sta_inst($name) ref_name] $class {*}$power($name) $clock_part] \t]
}
close $cells

# signal nets for the attribution by cone
set edges [open $data_dir/signal_nets.tsv w]
foreach net [$block getNets] {
  set key [$net getName]
  if {[$net getSigType] in {POWER GROUND} || ([info exists source_of($key)] && $source_of($key) ne "")} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst_name [plain [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst_name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $inst_name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  if {[llength $drivers] > 0 && [llength $loads] > 0} {
    puts $edges [join [list [join $drivers " "] [join $loads " "]] \t]
  }
}
close $edges

puts "power_breakdown: data written to $data_dir"
