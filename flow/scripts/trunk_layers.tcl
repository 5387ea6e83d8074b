set block [ord::get_db_block]

# trunk nets free of registers
# OpenROAD has no layer range for a single net. The global router gives the
# clock range to every clock net that reaches no register clock pin (its
# non-leaf clocks), and the detailed router follows the global guides, so the
# trunk gets M6 to M7 through the clock range (set at global routing). This
# script runs after the tree is built and makes the router's split match the
# trunk rule. It may add buffers, so legalisation follows.

proc master_kind {master} {
  if {[info exists ::glc_master_kind($master)]} {
    return $::glc_master_kind($master)
  }
  set kind leaf
  set lib_cell [lindex [get_lib_cells */$master] 0]
  if {$lib_cell ne ""} {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    } elseif {[llength [get_lib_pins -quiet */$master/GCLK]] > 0} {
      set kind gate
    }
  }
  set ::glc_master_kind($master) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# trunk rule
# A clock net is a trunk net when a clock buffer or inverter lies anywhere
# below it, also behind clock gates.
proc is_trunk {net} {
  set name [$net getName]
  if {[info exists ::glc_trunk($name)]} {
    return $::glc_trunk($name)
  }
  set ::glc_trunk($name) 0
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [[$inst getMaster] getName]]
    set below [output_net $inst]
    if {$kind eq "buffer" && $below ne ""} {
      set trunk 1
      is_trunk $below
    } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK" && $below ne ""} {
      if {[is_trunk $below]} {
        set trunk 1
      }
    }
  }
  set ::glc_trunk($name) $trunk
  return $trunk
}

array unset ::glc_trunk
foreach port {core_clk ring_clk} {
  is_trunk [[$block findBTerm $port] getNet]
}

# register clock pins decide the router's split
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend loads $pin
    }
  }
  return $loads
}

# mixed trunk nets
# A trunk net that also reaches register clock pins would count as a leaf and
# could route on any layer, so those loads move behind a buffer of their own.
set leaf_buffer BUFx4_ASAP7_75t_L
set trunks 0
set split 0
set restricted_leaves 0
foreach name [array names ::glc_trunk] {
  set net [$block findNet $name]
  $net setSigType CLOCK
  set loads [register_loads $net]
  if {$::glc_trunk($name)} {
    incr trunks
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell $leaf_buffer -net $name -load_pins $loads \
        -buffer_name ${name}_leaf -net_name ${name}_leaf
      incr split
    }
  } elseif {[llength $loads] == 0} {
    incr restricted_leaves
  }
}
puts "trunk_layers: [array size ::glc_trunk] clock nets, $trunks trunk nets, $split split from their registers"
puts "trunk_layers: $restricted_leaves leaf nets reach only clock gates or macros and also stay on M6-M7"
