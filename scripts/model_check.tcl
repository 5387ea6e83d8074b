# port figures of the block or of its timing model at one corner
# Each input gets the setup and hold constraint that its worst register check
# puts at the pin (data path less capture clock delay, plus the check), and
# each output its latest and earliest arrival after the launching clock edge.
# These are the figures that write_timing_model puts in the model.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/scripts/view_libraries.tcl
set view $::env(GLC_CHECK_VIEW)
set corner $::env(GLC_CHECK_CORNER)
set out $::env(GLC_CHECK_OUT)
if {[info commands set_thread_count] ne ""} {
  set_thread_count 2
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# worst path of one kind through a port
proc worst_end {direction port side kind} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  }
  foreach end $ends {
    if {[$end $kind]} {
      return $end
    }
  }
  return ""
}

proc port_figures {file} {
  set count 0
  foreach port [lsort -dictionary -index 0 [lmap p [get_ports *] {list [get_full_name $p] $p}]] {
    lassign $port name port
    if {$name in {VDD VSS} || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      foreach {check side} {setup max hold min} {
        set end [worst_end input $port $side is_check]
        if {$end eq ""} {
          continue
        }
        set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
        set data [expr {([$end data_arrival_time] - $start) * 1e12}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {$check eq "setup"} {
          set value [expr {$data - $clock + $margin}]
        } else {
          set value [expr {$clock - $data + $margin}]
        }
        puts $file [format "figure %s %s %s %.2f" $name $check [get_name [$end target_clk]] $value]
        incr count
      }
    } elseif {$direction eq "output"} {
      foreach {check side} {clock_to_output max output_hold min} {
        set end [worst_end output $port $side is_output_delay]
        if {$end eq ""} {
          continue
        }
        set launch [get_name [get_property $end startpoint_clock]]
        puts $file [format "figure %s %s %s %s" $name $check $launch [ps [$end data_arrival_time]]]
        incr count
      }
    }
  }
  return $count
}

if {$view eq "model"} {
  # the model in a wrapper of the block's own ports
  # Clocks and the output load are taken from the block's figure file, and
  # every port is timed against the clock that the block's figure names.
  read_liberty $::env(GLC_CHECK_MODEL)
  read_verilog $::env(GLC_CHECK_WRAPPER)
  link_design glc_wrapper
  set block_figures [open $::env(GLC_CHECK_BLOCK_FIGURES)]
  set clocks {}
  set inputs {}
  set outputs {}
  while {[gets $block_figures line] >= 0} {
    switch [lindex $line 0] {
      clock { create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]] }
      load { set load [lindex $line 1] }
      figure {
        if {[lindex $line 2] in {setup hold}} {
          dict lappend inputs [lindex $line 3] [lindex $line 1]
        } else {
          dict lappend outputs [lindex $line 3] [lindex $line 1]
        }
      }
    }
  }
  close $block_figures
  set_propagated_clock [all_clocks]
  set_load $load [all_outputs]
  dict for {clock names} $inputs {
    set_input_delay 0 -clock $clock -add_delay [get_ports [lsort -unique $names]]
  }
  dict for {clock names} $outputs {
    set_output_delay 0 -clock $clock -add_delay [get_ports [lsort -unique $names]]
  }
} else {
  glc_read_libraries [dict get {slow SS fast FF typical TT} $corner]
  read_db $::env(GLC_CHECK_DB)
  glc_read_parasitics $::env(GLC_CHECK_SPEF)
  if {$view eq "signoff"} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $root/constraints/glc.sdc
    set_propagated_clock [all_clocks]
  } else {
    # as the model is written: no driving cells and no derates
    glc_read_sdc_undriven $root/constraints/glc.sdc func
    unset_timing_derate
  }
}

set file [open $out w]
puts $file "view $view $corner"
foreach clock [all_clocks] {
  puts $file [format "clock %s %s" [get_name $clock] [get_property $clock period]]
}
if {$view ne "model"} {
  set load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e15}]
  puts $file [format "load %.3f" $load]
}
set count [port_figures $file]
puts $file "end $count"
close $file
puts "model_check: $view $corner, $count figures in $out"

# wrapper of the block's ports for the model session
if {$view eq "signoff" && [info exists ::env(GLC_CHECK_WRAPPER)]} {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction high
        dict set buses $base [list $direction [expr {max($high, $bit)}]]
      } else {
        dict set buses $base [list $direction $bit]
      }
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set declarations {}
  set connections {}
  dict for {name entry} $buses {
    lassign $entry direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set file [open $::env(GLC_CHECK_WRAPPER) w]
  puts $file "module glc_wrapper (\n[join $declarations ",\n"]\n);\n  glc block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
}
