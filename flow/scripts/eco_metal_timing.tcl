# Timing of one ECO database at one corner in one mode, in a session of its own
# (openroad -exit), so that no corner's delays mix with another's.
# Environment: GLC_ECO_TIMING_DB (an .odb with its .spef beside it),
# GLC_ECO_TIMING_CORNER (SS, TT or FF), SIGNOFF_MODE (func or shift, read by the
# project SDC), GLC_ECO_TIMING_SDC, GLC_ECO_TIMING_LABEL and, optionally,
# GLC_ECO_TIMING_POINTS: a file of pins whose worst setup and hold paths are
# reported. The first output line is
#   eco_metal timing LABEL CORNER MODE: setup S ps, hold H ps
source [file join [file dirname [info script]] view_libraries.tcl]
set db $::env(GLC_ECO_TIMING_DB)
set corner $::env(GLC_ECO_TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
# the kit's libraries of the corner and the typical-only fakeram views, as the views read them
glc_read_libraries $corner
read_db $db
read_spef [file rootname $db].spef
set ::clock_tree_built 1
read_sdc $::env(GLC_ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set label $::env(GLC_ECO_TIMING_LABEL)
puts [format "eco_metal timing %s %s %s: setup %.1f ps, hold %.1f ps" $label $corner $mode \
  [worst_slack -max] [worst_slack -min]]
if {[info exists ::env(GLC_ECO_TIMING_POINTS)] && $::env(GLC_ECO_TIMING_POINTS) ne ""} {
  set handle [open $::env(GLC_ECO_TIMING_POINTS)]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words how name
    if {$how ni {to through} || [llength $words] != 2} {
      error "eco_metal timing: not 'to PIN' or 'through PIN': $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_metal timing: no pin $name in $db"
    }
    foreach {delay check} {max setup min hold} {
      set path [lindex [find_timing_paths -$how $pin -path_delay $delay] 0]
      if {$path eq ""} {
        puts [format "eco_metal timing %s %s %s: point %s %s %s none" $label $corner $mode $how $name $check]
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "eco_metal timing %s %s %s: point %s %s %s %.1f ps, %s to %s" $label $corner $mode \
        $how $name $check [get_property $path slack] $start $end]
    }
  }
  close $handle
}
if {$corner eq "SS" && $mode eq "func"} {
  report_checks -path_delay max -format full_clock_expanded
}
if {$corner eq "FF"} {
  report_checks -path_delay min -format full_clock_expanded
}
