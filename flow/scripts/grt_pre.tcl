set scripts [file dirname [info script]]
source [file join $scripts rules.tcl]
source [file join $scripts trunk.tcl]

# clock nets marked as clocks
# The router gives the clock range only to nets marked as clocks that clock no
# register, and the delay buffers of the balancing were added as plain nets.
set marked 0
set front {}
foreach port {core_clk ring_clk} {
  lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([glc_clock_buffer $inst] || [$inst findITerm GCLK] ne "NULL")} {
        set below [glc_output_net $inst]
        if {$below ne "NULL"} {
          lappend next $below
        }
      }
    }
  }
  set front $next
}
puts "grt_pre: $marked clock nets marked as clocks"

# no wide clock rules
# The tree builder gives clock nets a double-spacing rule. Squeezed onto the
# free M6 tracks between reserved ones, it overflowed the first global route
# by ten times around the clock gates. The trunk rule asks for minimum-width
# wire only, so the rule is taken off.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt_pre: non-default rule taken off $cleared clock nets"

# ports behind a buffer
# Every data port meets a buffer and nothing else. The second stitch can leave
# a chain's last flop driving its scan_out pin and functional logic on one net,
# and in run r7 scan_in[9] met its first flop directly, since placement had
# left that short net without a buffer.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc glc_port_buffered {bterm} {
  set net [$bterm getNet]
  set others [$net getITerms]
  if {[llength [$net getBTerms]] != 1 || [llength $others] != 1} {
    return 0
  }
  set iterm [lindex $others 0]
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin}
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ni {INPUT OUTPUT}
      || [$bterm getName] in {core_clk ring_clk} || [glc_port_buffered $bterm]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin] - 2000, 0)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend buffered [$bterm getName]
}
global_connect
detailed_placement
puts "grt_pre: [llength $buffered] ports given a buffer: $buffered"

# trunk on M6 and M7
# Non-leaf clock nets take the clock range, and leaf nets the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# M6 and M7 capacity
# Their reserved tracks are already obstructed, so the platform's 25% cut on
# top of them is not taken there.
set_global_routing_layer_adjustment M6-M7 0.05
