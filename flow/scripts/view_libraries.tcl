# kit and macro libraries of one corner
# The kit ships two SIMPLE libraries at FF, so every group is named with the
# release the flow uses.
proc glc_read_libraries {tag {corner ""}} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "views: no single $group $flavor library at $tag in $directory"
      }
      lappend files {*}$found
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    lappend files $directory/$macro.lib
  }
  foreach file $files {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}

proc glc_read_parasitics {spef {corner ""}} {
  if {$spef eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "views: WARNING parasitics estimated from placement, not extracted"
  } elseif {$corner eq ""} {
    read_spef $spef
  } else {
    read_spef -corner $corner $spef
  }
}

# the project SDC without its driving cells
# write_timing_model counts a port's driving cell into every arc from that
# port, and the clock ports' into every arc of the block, so set_driving_cell
# is skipped while the SDC is read. The top puts its own drivers on the pins.
proc glc_read_sdc_undriven {sdc mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  rename ::set_driving_cell ::glc_set_driving_cell
  proc ::set_driving_cell {args} {}
  set status [catch {read_sdc $sdc} message]
  rename ::set_driving_cell {}
  rename ::glc_set_driving_cell ::set_driving_cell
  if {$status} {
    error $message
  }
  set_propagated_clock [all_clocks]
}

# first line of a generated view
proc glc_mark_generated {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file "$comment\n$text"
  close $file
}
