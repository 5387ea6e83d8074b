# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them far
# ahead of the registers. They are taken off before the tree is built and hung
# on the register tree afterwards.
proc glc_detach_macro_clocks {} {
  set block [ord::get_db_block]
  set ::glc_macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend ::glc_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "macro_clocks: [llength $::glc_macro_clocks] macro clock pins taken off the tree"
}

proc glc_clock_buffer {inst} {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

proc glc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# register tree leaf buffers
# A leaf buffer drives flop clock pins and traces back to the clock port
# through buffers and inverters only, so no clock gate lies above it.
proc glc_ungated_leaf_buffers {port} {
  set block [ord::get_db_block]
  set leaves {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set flops 0
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[glc_clock_buffer $inst]} {
          set below [glc_output_net $inst]
          if {$below ne "NULL"} {
            lappend next $below
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
          incr flops
        }
      }
      if {$flops > 0 && $driver ne ""} {
        lappend leaves $driver
      }
    }
    set front $next
  }
  return $leaves
}

# macros on the register tree
# Each macro gets a clock buffer of its own beside its clock pin, fed from the
# tree one level above the nearest ungated leaf buffer, so that it starts out
# ahead of the registers. The balancing that follows then sets its lead.
proc glc_attach_macro_clocks {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set leaves [glc_ungated_leaf_buffers core_clk]
  if {[llength $leaves] == 0} {
    error "macro_clocks: no ungated leaf buffer found below core_clk"
  }
  set ::glc_macro_buffers {}
  set index 0
  foreach entry $::glc_macro_clocks {
    lassign $entry name
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set feed [[$best findITerm A] getNet]
    foreach candidate [$feed getITerms] {
      if {[$candidate isOutputSignal] && [glc_clock_buffer [$candidate getInst]]} {
        set feed [[[$candidate getInst] findITerm A] getNet]
      }
    }
    [$buffer findITerm A] connect $feed
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend ::glc_macro_buffers $buffer
    incr index
    puts "macro_clocks: $name fed from [$feed getName] above [$best getName],\
      [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  }
  global_connect
}
