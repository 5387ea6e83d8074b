set block [ord::get_db_block]

# trunk nets free of registers
# OpenROAD has no layer range for a single net. The global router gives the
# clock range to every clock net that reaches no register clock pin (its
# non-leaf clocks), and the detailed router follows the global guides, so the
# trunk gets M6 to M7 through the clock range (set at global routing). This
# script runs after the tree is built and makes the router's split match the
# trunk rule. It may add buffers, so legalisation follows.

set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
glc_trunk_nets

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
