# power of a placed or routed database at TT on a workload's activity
# Inputs come from the environment: GLC_POWER_DB (database), GLC_POWER_ACTIVITY
# (the activity file that sign-off's power check writes for that database's
# netlist), GLC_POWER_SPEF (optional: extracted parasitics; without it the
# placement estimate with the platform's wire model is used), GLC_POWER_LIMITS
# (the limits file with the locked macro figures), GLC_POWER_OUT (report) and
# GLC_POWER_OFFSET (optional: the correction in mW added to the estimate).
# Without a SPEF the figure is an estimate: the clock trunk, hold buffers and
# routed wire are missing, so it is corrected by the offset measured on
# release 1.3's own tree database (specification, Power).

proc glc_require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_estimate: $name is not set"
  }
  return $::env($name)
}

set db_file [glc_require GLC_POWER_DB]
set activity_file [glc_require GLC_POWER_ACTIVITY]
set limits_file [glc_require GLC_POWER_LIMITS]
set out_file [glc_require GLC_POWER_OUT]
foreach file [list $db_file $activity_file $limits_file] {
  if {![file readable $file]} {
    error "power_estimate: cannot read $file"
  }
}

# typical libraries
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT} {
  foreach pattern [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
    SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/$macro.lib
}
read_db $db_file

# parasitics
if {[info exists ::env(GLC_POWER_SPEF)] && $::env(GLC_POWER_SPEF) ne ""} {
  read_spef $::env(GLC_POWER_SPEF)
  set parasitics "extracted ($::env(GLC_POWER_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# drivers, loads and clocks of the functional mode
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) TT
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints glc.sdc]

# workload activity, by pin name as sign-off's file names it
namespace eval ::so {}
source $activity_file
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
if {$annotated == 0} {
  error "power_estimate: no pin of the database is in $activity_file"
}

# locked macro figures
set figures {}
set section ""
set handle [open $limits_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> cell value]} {
    dict set figures $cell $value
  }
}
close $handle
if {[dict size $figures] == 0} {
  error "power_estimate: no \[power.macro_mw\] figures in $limits_file"
}

# sums by kind, in mW
foreach kind {internal switching leakage} {
  set cells($kind) 0.0
  set macros($kind) 0.0
}
set clock_mw 0.0
set macro_figures 0.0
set instances 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  incr instances
  if {[dict exists $figures $cell]} {
    set macro_figures [expr {$macro_figures + [dict get $figures $cell]}]
    foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
      set macros($kind) [expr {$macros($kind) + $value * 1e3}]
    }
    continue
  }
  foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
    set cells($kind) [expr {$cells($kind) + $value * 1e3}]
  }
  set db_inst [sta::sta_to_db_inst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_mw [expr {$clock_mw + $total * 1e3}]
      break
    }
  }
}
set cell_total [expr {$cells(internal) + $cells(switching) + $cells(leakage)}]
set macro_total [expr {$macros(internal) + $macros(switching) + $macros(leakage) + $macro_figures}]
set total [expr {$cell_total + $macro_total}]

set report [open $out_file w]
puts $report "database      $db_file"
puts $report "activity      $activity_file ($annotated pins annotated)"
puts $report "parasitics    $parasitics"
puts $report [format "instances     %d" $instances]
puts $report [format "cells         %8.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  $cell_total $cells(internal) $cells(switching) $cells(leakage)]
puts $report [format "clock drivers %8.3f mW (cells that drive a clock net, with their nets)" $clock_mw]
puts $report [format "macros        %8.3f mW (Liberty internal %.3f, switching %.3f, leakage %.3f, locked figures %.3f)" \
  $macro_total $macros(internal) $macros(switching) $macros(leakage) $macro_figures]
puts $report [format "power_mw      %8.3f" $total]
set corrected ""
if {[info exists ::env(GLC_POWER_OFFSET)] && $::env(GLC_POWER_OFFSET) ne ""} {
  set corrected [format ", corrected %.3f mW (offset %+.3f)" [expr {$total + $::env(GLC_POWER_OFFSET)}] $::env(GLC_POWER_OFFSET)]
  puts $report [format "corrected     %8.3f (offset %+.3f mW)" [expr {$total + $::env(GLC_POWER_OFFSET)}] $::env(GLC_POWER_OFFSET)]
}
close $report
puts [format "power_estimate: %.3f mW (cells %.3f, macros %.3f), %s%s" $total $cell_total $macro_total $parasitics $corrected]
