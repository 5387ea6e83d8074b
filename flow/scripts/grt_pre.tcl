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

# trunk on M6 and M7
# Non-leaf clock nets take the clock range, and leaf nets the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
