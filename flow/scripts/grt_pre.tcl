set scripts [file dirname [info script]]
source [file join $scripts rules.tcl]
source [file join $scripts macro_clocks.tcl]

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

# trunk on M6 and M7
# Non-leaf clock nets take the clock range, and leaf nets the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# M6 and M7 capacity
# Their reserved tracks are already obstructed, so the platform's 25% cut on
# top of them is not taken there.
set_global_routing_layer_adjustment M6-M7 0.05
