# clock buffers and their outputs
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

# trunk nets
# A clock net is a trunk net when it feeds a clock buffer, inverter or clock
# gate, since each of those drives a net below it. The nets that drive only
# register and macro clock pins are the leaves.
proc glc_is_trunk {net} {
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
    set below [glc_output_net $inst]
    if {$below eq "NULL"} {
      continue
    }
    if {[glc_clock_buffer $inst] || ([$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK")} {
      set trunk 1
      glc_is_trunk $below
    }
  }
  set ::glc_trunk($name) $trunk
  return $trunk
}

proc glc_trunk_nets {} {
  set block [ord::get_db_block]
  array unset ::glc_trunk
  foreach port {core_clk ring_clk} {
    glc_is_trunk [[$block findBTerm $port] getNet]
  }
  set nets {}
  foreach name [lsort [array names ::glc_trunk]] {
    if {$::glc_trunk($name)} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

# trunk guides on M6 and M7
# The global router left part of the trunk on lower layers although the clock
# range was M6 to M7, for a cause not found yet. Each trunk guide below M6 is
# moved to M6 or M7 by its direction, except a short one at a pin. Every M6
# guide gets an M7 twin and every M7 guide an M6 twin, because the detailed
# router stepped between M6 tracks on M5 wherever the guide held one layer
# only. Every pin gets a guide on each layer up to M7 over it, for its via
# stack. Guides already present are not made twice.
proc glc_trunk_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set short [expr {int(1.2 * $dbu)}]
  set reach [expr {int(0.3 * $dbu)}]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }

  # layer moves
  set wanted {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getRoutingLevel] >= 6} {
      lappend wanted [list $m6 $corners] [list $m7 $corners]
      continue
    }
    if {[$box dx] <= $short && [$box dy] <= $short} {
      set at_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
          set at_pin 1
        }
      }
      if {$at_pin} {
        continue
      }
    }
    odb::dbGuide_destroy $guide
    lappend wanted [list $m6 $corners] [list $m7 $corners]
  }

  # via stacks at pins
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set corners [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach level {1 2 3 4 5 6 7} {
      lappend wanted [list [$tech findRoutingLayer $level] $corners]
    }
  }

  set present {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict set present [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set created 0
  foreach item $wanted {
    lassign $item layer corners
    set key [concat [$layer getName] $corners]
    if {[dict exists $present $key]} {
      continue
    }
    dict set present $key 1
    set box [odb::Rect]
    $box init {*}$corners
    odb::dbGuide_create $net $layer $layer $box 0
    incr created
  }
  return $created
}
