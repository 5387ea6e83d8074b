# clock balancing
# The tree builder leaves gated branches up to 90 ps apart from each other and
# from the register tree. Every net of the clock that reaches register or
# macro clock pins is a leaf, taken with the mean slow-corner arrival at its
# pins. Branches that arrive early get delay buffers in front of their driver
# until they reach the latest leaf, and macro leaves are held the given lead
# ahead of it. A gated branch is delayed in front of its clock gate first, so
# that the gate's own clock moves with its registers and the enable paths keep
# their time, and only then leaf by leaf.
proc glc_clock_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set front [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net gate
      set pins {}
      set macro 0
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[glc_clock_buffer $inst]} {
          set below [glc_output_net $inst]
          if {$below ne "NULL"} {
            lappend next [list $below $gate]
          }
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
          set below [glc_output_net $inst]
          if {$below ne "NULL"} {
            lappend next [list $below $inst]
          }
        } elseif {[[$inst getMaster] isBlock]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          set macro 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
      }
      if {[llength $pins] > 0 && $driver ne ""} {
        lappend leaves [list $driver $gate $macro $pins]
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

proc glc_delay_input {inst index} {
  set input [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
  set pin [get_pins "[$inst getName]/$input"]
  insert_buffer -buffer_cell $::glc_balance_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name clock_balance_$index -net_name clock_balance_net_$index
}

proc glc_balance_leaves {port buffer_cell tolerance max_buffers macro_lead} {
  set ::glc_balance_cell $buffer_cell
  set leaves [glc_clock_leaves $port]
  set inserted 0

  # one buffer per early branch in each pass
  # Parasitics are estimated again between passes only, because timing read
  # in the middle of an edit stops on an inconsistent parasitics state.
  foreach level {gate leaf} {
    for {set pass 0} {$pass < $max_buffers} {incr pass} {
      estimate_parasitics -placement
      array unset branch_pins
      array unset branch_lead
      foreach leaf $leaves {
        lassign $leaf driver gate macro pins
        set branch [expr {$level eq "gate" && $gate ne "" ? $gate : $driver}]
        lappend branch_pins($branch) {*}$pins
        set branch_lead($branch) [expr {$macro ? $macro_lead : 0.0}]
      }
      set latest 0.0
      foreach branch [array names branch_pins] {
        set arrival($branch) [glc_mean_arrival $branch_pins($branch)]
        if {$branch_lead($branch) == 0.0} {
          set latest [expr {max($latest, $arrival($branch))}]
        }
      }

      # The target is the latest branch of the first pass. A branch that
      # overshoots by part of a buffer must not raise it, or every pass would
      # chase the last overshoot.
      if {$pass == 0} {
        set target $latest
      }
      set early 0
      foreach branch [array names branch_pins] {
        if {$target - $branch_lead($branch) - $arrival($branch) > $tolerance} {
          glc_delay_input $branch $inserted
          incr inserted
          incr early
        }
      }
      puts "clock_balance: $level pass $pass, target [format %.1f $target] ps, latest branch at [format %.1f $latest] ps, $early branches delayed"
      if {$early == 0} {
        break
      }
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: [llength $leaves] leaves, $inserted delay buffers"
}
