set root [file dirname [file dirname [file normalize [info script]]]]
set skew_limit 80.0
set early_limit 30.0
set hold_cell_limit 1

set database $root/build/flow/results/asap7/glc/base/6_final.odb
if {[info exists ::env(GLC_DB)] && $::env(GLC_DB) ne ""} {
  set database [file normalize $::env(GLC_DB)]
}
set report_file $root/build/figures/skew.rpt
if {[info exists ::env(GLC_SKEW_REPORT)] && $::env(GLC_SKEW_REPORT) ne ""} {
  set report_file [file normalize $::env(GLC_SKEW_REPORT)]
}
if {![file exists $database]} {
  puts "skew: FAIL no database at $database"
  exit 1
}
if {![info exists ::env(FLOW_HOME)]} {
  puts "skew: FAIL FLOW_HOME is not set, so the kit's libraries can't be found"
  exit 1
}
set_thread_count 1

# slow corner libraries
read_db $database
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${flavor}_SS_nldm_*]] {
    if {![string match *FAKE* $library]} {
      read_liberty $library
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
}

# parasitics
if {[info exists ::env(GLC_SPEF)] && $::env(GLC_SPEF) ne ""} {
  read_spef $::env(GLC_SPEF)
  set parasitics "SPEF [file normalize $::env(GLC_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate (setRC.tcl layer values)"
}

# func constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/glc.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures {}

proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc on_core_clock {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "core_clk"} {
      return 1
    }
  }
  return 0
}

proc buffer_or_inverter {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# nearest clock gate above a clock net, or "" for the register tree
proc gate_above {net} {
  global gate_of_net
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set gate [$inst getName]
    } elseif {[buffer_or_inverter $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set gate [gate_above [$input getNet]]
        }
      }
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

# sinks of core_clk
set macros {}
set gates {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    dict set macros [get_full_name $inst] $db_inst
  } elseif {[$db_inst findITerm GCLK] ne "NULL"} {
    dict set gates [get_full_name $inst] $db_inst
  }
}
set sequential {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sequential [[$iterm getInst] getName] 1
  if {[[[$iterm getInst] getMaster] isBlock] || ![on_core_clock $pin]} {
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    lappend failures "register clock pin [get_full_name $pin] has no clock arrival"
    continue
  }
  set gate [gate_above [$iterm getNet]]
  set group [expr {$gate eq "" ? "registers, ungated" : "branch [string map {\\ {}} $gate]"}]
  lappend sinks [list [get_full_name $pin] $group $time]
}
dict for {name db_inst} $gates {
  set pin [sta::find_pin $name/CLK]
  if {![on_core_clock $pin]} {
    continue
  }
  set time [latency $pin]
  if {$time eq ""} {
    lappend failures "clock gate $name has no clock arrival"
    continue
  }
  lappend sinks [list $name/CLK "clock gates" $time]
}
set macro_latency {}
dict for {name db_inst} $macros {
  set pin [sta::find_pin $name/clk]
  set time [latency $pin]
  if {$time eq "" || ![on_core_clock $pin]} {
    lappend failures "macro $name has no core_clk arrival at its clock pin"
    continue
  }
  dict set macro_latency $name $time
  lappend sinks [list $name/clk macros $time]
}

# spread by group
proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low $high [expr {$high - $low}]]
}

set lines {}
lappend lines "database    $database"
lappend lines "libraries   ASAP7 LVT, RVT and SLVT at SS, fakeram views (typical only)"
lappend lines "parasitics  $parasitics"
lappend lines "constraints constraints/glc.sdc in func, tree built, clocks propagated"
lappend lines "latency     mean of the early and late rise arrival at each sink, ps"
lappend lines ""

if {[llength $sinks] == 0} {
  lappend failures "no core_clk sink has a clock arrival"
  set skew 1e9
} else {
  # skew over the sinks that capture data
  # A clock gate's CLK pin sits above its own branch, so it is listed but not
  # counted. Its timing is the gate's enable check, which sign-off times.
  set data_sinks [lsearch -all -inline -not -index 1 $sinks "clock gates"]
  set all_times [lmap sink $data_sinks {lindex $sink 2}]
  lassign [spread $all_times] count low high skew
  set verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
  if {$skew > $skew_limit} {
    lappend failures [format "core_clk skew %.1f ps above %.0f ps" $skew $skew_limit]
  }
  set worst_low [lindex [lsort -real -index 2 $data_sinks] 0]
  set worst_high [lindex [lsort -real -index 2 $data_sinks] end]
  lappend lines [format "%-58s %6s %8s %8s %8s %6s" "core_clk sinks" count min max skew limit]
  lappend lines [format "%-58s %6d %8.1f %8.1f %8.1f %6.0f %s" "registers and macros" $count $low $high $skew $skew_limit $verdict]
  set groups {}
  foreach sink $sinks {
    dict lappend groups [lindex $sink 1] [lindex $sink 2]
  }
  set order {}
  foreach group [dict keys $groups] {
    lappend order [list [expr {[string match "branch *" $group] ? 1 : 0}] $group]
  }
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
    set group [lindex $entry 1]
    lassign [spread [dict get $groups $group]] count low high group_skew
    lappend lines [format "%-58s %6d %8.1f %8.1f %8.1f" $group $count $low $high $group_skew]
  }
  set register_times {}
  foreach sink $sinks {
    if {[lindex $sink 1] ni {"clock gates" macros}} {
      lappend register_times [lindex $sink 2]
    }
  }
  if {[llength $register_times] > 0} {
    lassign [spread $register_times] count low high group_skew
    lappend lines [format "%-58s %6d %8.1f %8.1f %8.1f" "registers, gated and ungated" $count $low $high $group_skew]
  }
  lappend lines ""
  lappend lines [format "earliest sink %s at %.1f ps" [lindex $worst_low 0] [lindex $worst_low 2]]
  lappend lines [format "latest sink   %s at %.1f ps" [lindex $worst_high 0] [lindex $worst_high 2]]
  lappend lines ""
}

# macro clock against the registers that feed it
lappend lines "macro clock against the flops in the fan-in of its inputs (early = flop mean - macro, 0 to [format %.0f $early_limit] ps)"
lappend lines [format "%-52s %6s %10s %10s %8s" macro flops flop_mean macro early]
set flop_latency {}
foreach sink $sinks {
  dict set flop_latency [lindex $sink 0] [lindex $sink 2]
}
dict for {name macro_time} $macro_latency {
  set inputs {}
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $flop_latency $start_name] && ![string match */clk $start_name]} {
      lappend feeding [dict get $flop_latency $start_name]
    }
  }
  if {[llength $feeding] == 0} {
    lappend failures "macro $name has no core_clk flop in the fan-in of its inputs"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding]}]
  set early [expr {$mean - $macro_time}]
  set verdict [expr {$early > $early_limit || $early < 0.0 ? "FAIL" : "pass"}]
  if {$early > $early_limit} {
    lappend failures [format "macro %s clocked %.1f ps early" $name $early]
  } elseif {$early < 0.0} {
    lappend failures [format "macro %s clocked %.1f ps after the flops that feed it" $name [expr {-$early}]]
  }
  lappend lines [format "%-52s %6d %10.1f %10.1f %8.1f %s" $name [llength $feeding] $mean $macro_time $early $verdict]
}
lappend lines ""

# hold cells
# hold repair names its buffers hold<n>, and HB cells are the kit's delay cells
proc hold_cell {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# most hold cells on one path from a register or port to the net
proc hold_cells {net} {
  global hold_depth sequential
  set key [$net getName]
  if {[info exists hold_depth($key)]} {
    return $hold_depth($key)
  }
  set hold_depth($key) 0
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sequential [$inst getName]]} {
      continue
    }
    set behind 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set behind [expr {max($behind, [hold_cells [$input getNet]])}]
      }
    }
    set own [hold_cell $inst]
    set depth [expr {max($depth, $own + $behind)}]
  }
  set hold_depth($key) $depth
  return $depth
}

# hold cells in the buffer chain right in front of a pin
proc hold_chain {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer_or_inverter $driver]} {
      break
    }
    incr count [hold_cell $driver]
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $count
}

lappend lines "hold cells on macro inputs (largest count on one path from a register, limit $hold_cell_limit per input)"
lappend lines "at_pin counts those in the buffer chain right in front of the pin, path those on any path from a register"
lappend lines [format "%-52s %6s %8s %8s %8s %8s" macro inputs with_any at_pin path over]
dict for {name db_inst} $macros {
  set inputs 0
  set with_any 0
  set most 0
  set most_at_pin 0
  set over 0
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    incr inputs
    set count [hold_cells [$iterm getNet]]
    set most [expr {max($most, $count)}]
    set most_at_pin [expr {max($most_at_pin, [hold_chain [$iterm getNet]])}]
    if {$count >= 1} {
      incr with_any
    }
    if {$count > $hold_cell_limit} {
      incr over
    }
  }
  set verdict [expr {$over > 0 ? "FAIL" : "pass"}]
  if {$over > 0} {
    lappend failures "macro $name has $over inputs behind more than $hold_cell_limit hold cell"
  }
  lappend lines [format "%-52s %6d %8d %8d %8d %8d %s" $name $inputs $with_any $most_at_pin $most $over $verdict]
}
lappend lines ""

# verdict
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {[llength $failures] == 0} {
  lappend lines "PASS"
}
lappend lines [format "skew_ps %.1f" $skew]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "skew: report in $report_file"
exit [expr {[llength $failures] > 0}]
