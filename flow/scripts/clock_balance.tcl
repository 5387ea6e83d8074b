# leaf balancing
# The tree builder leaves gated branches up to 90 ps apart from each other and
# from the register tree. Every net of the clock that reaches register or
# macro clock pins is a leaf, taken with the mean slow-corner arrival at those
# pins. A leaf that arrives early gets delay buffers in front of its driver
# until it reaches the latest leaf. Macro leaves are held the given lead ahead
# of the registers.
proc glc_clock_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set pins {}
      set macro 0
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[glc_clock_buffer $inst] || [$inst findITerm GCLK] ne "NULL"} {
          set below [glc_output_net $inst]
          if {$below ne "NULL"} {
            lappend next $below
          }
        } elseif {[[$inst getMaster] isBlock]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          set macro 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
      }
      if {[llength $pins] > 0 && $driver ne ""} {
        lappend leaves [list $driver $macro $pins]
      }
    }
    set front $next
  }
  return $leaves
}

proc glc_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc glc_balance_leaves {port buffer_cell tolerance max_buffers macro_lead} {
  estimate_parasitics -placement
  set leaves [glc_clock_leaves $port]

  set latest 0.0
  foreach leaf $leaves {
    lassign $leaf driver macro pins
    set arrival($driver) [glc_mean_arrival $pins]
    if {!$macro} {
      set latest [expr {max($latest, $arrival($driver))}]
    }
  }

  set inserted 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf driver macro pins
    set target [expr {$macro ? $latest - $macro_lead : $latest}]
    set input [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
    set pin [get_pins "[$driver getName]/$input"]
    set count 0
    while {$target - $arrival($driver) > $tolerance && $count < $max_buffers} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name clock_balance_$index -net_name clock_balance_net_$index
      set arrival($driver) [glc_mean_arrival $pins]
      incr index
      incr count
      incr inserted
    }
  }
  puts "clock_balance: [llength $leaves] leaves, latest at [format %.1f $latest] ps, $inserted delay buffers"
}
