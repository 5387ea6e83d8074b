set scripts [file dirname [info script]]
set block [ord::get_db_block]
source [file join $scripts macro_clocks.tcl]
set tech [ord::get_db_tech]

# trunk nets
# A clock net is a trunk net when a clock buffer or inverter that drives a net
# lies anywhere below it, also behind clock gates.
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
    if {[glc_clock_buffer $inst]} {
      set trunk 1
      glc_is_trunk $below
    } elseif {[$inst findITerm GCLK] ne "NULL" && [glc_is_trunk $below]} {
      set trunk 1
    }
  }
  set ::glc_trunk($name) $trunk
  return $trunk
}

array unset ::glc_trunk
foreach port {core_clk ring_clk} {
  glc_is_trunk [[$block findBTerm $port] getNet]
}

# trunk guides on M6 and M7
# The global router left part of the trunk on lower layers although the clock
# range was M6 to M7, for a cause not found yet. Each trunk guide below
# M6 is moved to M6 or M7 by its direction, except a short one at a pin. Every
# pin then gets a guide on each layer up to M7 over it, for its via stack.
set dbu [$block getDbUnitsPerMicron]
set short [expr {int(1.2 * $dbu)}]
set reach [expr {int(0.3 * $dbu)}]
set layers {}
foreach level {1 2 3 4 5 6 7} {
  lappend layers [$tech findRoutingLayer $level]
}
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set moved 0
set stacks 0
foreach name [array names ::glc_trunk] {
  if {!$::glc_trunk($name)} {
    continue
  }
  set net [$block findNet $name]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= 6} {
      continue
    }
    set box [$guide getBox]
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
    set target [expr {[$layer getDirection] eq "HORIZONTAL" ? $m6 : $m7}]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $target $target $box $congested
    incr moved
  }
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set box [odb::Rect]
    $box init [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
    incr stacks
  }
}
set trunks 0
foreach name [array names ::glc_trunk] {
  incr trunks $::glc_trunk($name)
}
puts "grt_post: $trunks trunk nets, $moved guides moved to M6 and M7, $stacks pins given a via stack guide"
