source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# hold on port paths after the trunk stage
# Input ports have a minimum delay of 0 ps against the mean clock arrival, and
# their first register can be clocked well after the mean. The global-route
# estimate reads a long port net slower than its extraction (run r14: 33.7 fF
# and 59 ps of wire to the head of chain 14, against 21.7 fF and 39 ps routed),
# so the repair before the trunk stage left that path at 1.7 ps. Here each input
# port whose worst path ends on a net longer than 50 um with an estimated hold
# under 40 ps, or on any net under the flow's hold margin, gets delay buffers at
# that load, one per 10 ps short, four at most, where the load has setup to
# spare. The route stage inserts them (route_pre.tcl). Routes read from the
# database give no usable estimate, so this session routes afresh and keeps
# nothing.
set target 40
set step 10
set limit 4
set long 50
set margin $::env(HOLD_SLACK_MARGIN)

proc glc_net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

set lines {}
set total 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set port [$bterm getName]
  set slack ""
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -from [get_ports $port]] 0]
    if {$path ne "" && ($slack eq "" || [get_property $path slack] < $slack)} {
      set slack [get_property $path slack]
      set pin_name [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq "" || $slack >= $target} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  set endpoint [sta::sta_to_db_pin $pin]
  set length [glc_net_length [$endpoint getNet]]
  if {$length < $long && $slack >= $margin} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  set count [expr {min($limit, int(ceil(($target - $slack) / $step)))}]
  if {$endpoint eq "NULL" || $setup < 3 * $count * $step} {
    puts [format "port_hold: %s left at %.1f ps, setup %.1f ps at %s" $port $slack $setup $pin_name]
    continue
  }
  lappend lines [list $port [[$endpoint getInst] getName] [[$endpoint getMTerm] getName] $count]
  puts [format "port_hold: %s %.1f ps hold, %.1f ps setup at %s, %.0f um net, %d buffers" $port $slack $setup \
    $pin_name $length $count]
  incr total $count
}

set file [open $::env(RESULTS_DIR)/5_1_port_hold.txt w]
foreach line $lines {
  puts $file $line
}
close $file
puts "port_hold: $total buffers at [llength $lines] port loads"
