source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold on port paths after the trunk stage
# Input ports have a minimum delay of 0 ps against the mean clock arrival, and
# their first register can be clocked well after the mean. The global-route
# estimate reads a long port path slower than its extraction (run r14: 33.7 fF
# and 59 ps of wire to the head of chain 14, against 21.7 fF and 39 ps routed),
# so the repair before the trunk stage left that path at 1.7 ps. Here every
# endpoint of an input port that lies more than 50 um from the port with an
# estimated hold under 40 ps, or under the flow's hold margin wherever it lies,
# gets delay buffers at that endpoint, one for each 10 ps short and four at
# most, where the endpoint has the buffers' delay at SS and the flow's setup
# margin to spare. The route stage inserts them (route_pre.tcl). Routes read
# from the database give no usable estimate, so this session routes afresh and
# keeps nothing. scan_en and test_mode are constants in both sign-off modes.
set target 40
set step 10
set limit 4
set far 50
set buffer_delay 35
set margin $::env(HOLD_SLACK_MARGIN)

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

set ends [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || $port in {scan_en test_mode}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] \
        -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
      set slack [get_property $path slack]
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set endpoint [sta::sta_to_db_pin $pin]
      if {$endpoint eq "NULL"} {
        continue
      }
      set pin_box [$endpoint getBBox]
      set distance [expr {double(abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])) / $dbu}]
      if {$distance < $far && $slack >= $margin} {
        continue
      }
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $port $slack $distance [[$endpoint getInst] getName] [[$endpoint getMTerm] getName]]
      }
    }
  }
}

set lines {}
set total 0
foreach name [lsort [dict keys $ends]] {
  lassign [dict get $ends $name] port slack distance instance pin
  set count [expr {min($limit, int(ceil(($target - $slack) / $step)))}]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [sta::find_pin $name]] 0] slack]
  if {$setup < $count * $buffer_delay + $::env(SETUP_SLACK_MARGIN)} {
    puts [format "port_hold: %s left at %.1f ps from %s, setup %.1f ps" $name $slack $port $setup]
    continue
  }
  lappend lines [list $port $instance $pin $count]
  puts [format "port_hold: %s %.1f ps hold from %s, %.0f um away, setup %.1f ps, %d buffers" $name $slack $port \
    $distance $setup $count]
  incr total $count
}

set file [open $::env(RESULTS_DIR)/5_1_port_hold.txt w]
foreach line $lines {
  puts $file $line
}
close $file
puts "port_hold: $total buffers at [llength $lines] port path ends"
