# core clock tree, built from the floorplan
# The port feeds a root buffer in the middle of the logic band, which feeds one
# spine buffer in the middle of each half. Each spine buffer feeds the taps of
# its half, one for each column of the band, and a macro tap under its half of
# the macro row. A tap feeds group buffers, and each group buffer feeds up to a
# few leaf drivers close together. A leaf driver is a buffer for a cluster of
# free registers or a clock gate for a cluster of its own registers, so gated
# and free registers lie at the same depth. A gate whose registers spread wider
# than one cluster is cloned, one copy for each cluster.

proc glc_place_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc glc_feed {inst net} {
  [$inst findITerm A] connect $net
}

# pin position, or an instance's origin
proc glc_position {object} {
  if {[catch {$object getAvgXY} position] == 0} {
    return [lrange $position 1 2]
  }
  return [$object getLocation]
}

proc glc_centroid {objects} {
  set x 0.0
  set y 0.0
  foreach object $objects {
    lassign [glc_position $object] object_x object_y
    set x [expr {$x + $object_x}]
    set y [expr {$y + $object_y}]
  }
  set count [llength $objects]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc glc_move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# clusters by recursive bisection
# A group with more members than the limit, or wider or taller than the
# diameter, is cut at the median of its wider extent. A group of a quarter of
# the limit or less is kept whatever its size, since a lone register on a leaf
# of its own would be clocked far ahead of the rest.
proc glc_clusters {objects limit diameter} {
  set points [lmap object $objects {
    lassign [glc_position $object] x y
    list $object $x $y
  }]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $objects] <= $limit && ([llength $objects] <= $limit / 4 || max($width, $height) <= $diameter)} {
    return [list $objects]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [glc_clusters $low $limit $diameter] [glc_clusters $high $limit $diameter]]
}

# leaf driver size by load
# Each ladder runs from slow to fast at the loads met here; BUFx4 and BUFx8
# are left out, since each is slower than the size below it. The smallest
# size for a load keeps the slew at the register pins under 60 ps at TT.
# A macro's own gate drives one 25 fF clock pin, where ICGx4 (RVT) is 37 ps
# slower than BUFx12f at SS, so its ladder holds the LVT gates with the
# stronger clock stage (ICGx8DC is within 3 ps of BUFx12f there).
set ::glc_ladders {
  BUF {BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  ICG {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
  MACRO {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  MACRO_ICG {ICGx4_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

proc glc_leaf_step {kind sinks} {
  if {$kind eq "ICG"} {
    return [expr {$sinks <= 6 ? 0 : $sinks <= 12 ? 1 : 2}]
  }
  return [expr {$sinks <= 8 ? 0 : 1}]
}

proc glc_leaf_size {kind sinks} {
  return [lindex [dict get $::glc_ladders $kind] [glc_leaf_step $kind $sinks]]
}

proc glc_clock_name {object} {
  return [string map {\\ "" [ _ ] "" . _ / _} [$object getName]]
}

proc glc_clone_gate {gate name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

proc glc_build_core_tree {columns cluster_size gate_cluster_size diameter group_size tap_size} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set core [$block getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
  set diameter [expr {$diameter * [$block getDbUnitsPerMicron]}]

  # sinks of the port net
  # A gate that clocks one macro alone takes the place of that macro's leaf
  # buffer.
  set registers {}
  set gates {}
  set macros {}
  array set macro_gate {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set gate_sinks [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set sink
      }]
      if {[llength $gate_sinks] == 1 && [[[[lindex $gate_sinks 0] getInst] getMaster] isBlock]} {
        lappend macros [lindex $gate_sinks 0]
        set macro_gate([[[lindex $gate_sinks 0] getInst] getName]) $inst
      } else {
        lappend gates $inst
      }
    } else {
      lappend registers $iterm
    }
  }
  puts "clock_tree: core_clk drives [llength $registers] registers, [llength $gates] clock gates and\
    [llength $macros] macros, [array size macro_gate] of them behind a gate of their own"

  # leaf drivers of the free registers
  set drivers {}
  set index 0
  foreach cluster [glc_clusters $registers $cluster_size $diameter] {
    lassign [glc_centroid $cluster] x y
    set leaf [glc_place_buffer clock_leaf_$index [glc_leaf_size BUF [llength $cluster]] $x $y]
    glc_move_sinks $cluster [[$leaf findITerm Y] getNet]
    lappend drivers $leaf
    incr index
  }

  # clock gates, cloned by cluster
  set clones 0
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set gate_sinks [lmap iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set copy 0
    foreach cluster [glc_clusters $gate_sinks $gate_cluster_size $diameter] {
      lassign [glc_centroid $cluster] x y
      if {$copy == 0} {
        set driver $gate
      } else {
        set driver [glc_clone_gate $gate "[glc_clock_name $gate]_clone_$copy"]
        glc_move_sinks $cluster [[$driver findITerm GCLK] getNet]
        incr clones
      }
      replace_cell [$driver getName] [glc_leaf_size ICG [llength $cluster]]
      $driver setLocation [expr {int($x)}] [expr {int($y)}]
      $driver setPlacementStatus PLACED
      lappend drivers $driver
      incr copy
    }
  }
  puts "clock_tree: [llength $drivers] leaf drivers, $clones clock gates cloned"

  # root and spine
  lassign [glc_centroid $registers] band_x band_y
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set root [glc_place_buffer clock_root BUFx16f_ASAP7_75t_L $middle $band_y]
  glc_feed $root $port_net
  foreach {side x} [list west [expr {([$core xMin] + $middle) / 2}] east [expr {($middle + [$core xMax]) / 2}]] {
    set spine [glc_place_buffer clock_spine_$side BUFx16f_ASAP7_75t_L $x $band_y]
    glc_feed $spine [[$root findITerm Y] getNet]
    set spine_net($side) [[$spine findITerm Y] getNet]
  }

  # taps and group buffers by column
  foreach driver $drivers {
    lassign [glc_position $driver] x y
    lappend column_drivers([expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]) $driver
  }
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists column_drivers($column)]} {
      continue
    }
    set groups {}
    set index 0
    foreach cluster [glc_clusters $column_drivers($column) $group_size [expr {2 * $diameter}]] {
      lassign [glc_centroid $cluster] x y
      set group [glc_place_buffer clock_tap_${column}_group_$index BUFx12f_ASAP7_75t_L $x $y]
      set group_net [[$group findITerm Y] getNet]
      foreach driver $cluster {
        set input [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
        [$driver findITerm $input] disconnect
        [$driver findITerm $input] connect $group_net
      }
      lappend groups $group
      incr index
    }

    # A crowded column gets more than one tap, so that no tap drives more
    # than the tap limit of groups.
    set taps 0
    foreach tap_groups [glc_clusters $groups $tap_size [expr {[$core yMax] - [$core yMin]}]] {
      lassign [glc_centroid $tap_groups] x y
      set side [expr {$x < $middle ? "west" : "east"}]
      set tap [glc_place_buffer clock_tap_${column}_$taps BUFx12f_ASAP7_75t_L $x $y]
      glc_feed $tap $spine_net($side)
      foreach group $tap_groups {
        glc_feed $group [[$tap findITerm Y] getNet]
      }
      incr taps
    }
    puts "clock_tree: column $column, [llength $column_drivers($column)] leaf drivers in [llength $groups] groups\
      under $taps taps"
  }

  # macro taps
  # Each macro has a leaf buffer beside its clock pin, fed from a group buffer
  # of its pair, so that it lies as deep as the registers' leaf drivers.
  # A macro behind its own gate hangs on a gate tap of its half, so that the
  # gate stands in for both the group buffer and the leaf buffer: with a group
  # buffer above it, a tag RAM's gate at the fastest size was still clocked
  # 3 ps after the tag RAM's feeders by the placement estimate.
  foreach iterm $macros {
    lassign [glc_position $iterm] x y
    set side [expr {$x < $middle ? "west" : "east"}]
    if {[info exists macro_gate([[$iterm getInst] getName])]} {
      lappend gated_sinks($side) $iterm
    } else {
      lappend macro_sinks($side) $iterm
    }
  }
  foreach side {west east} {
    if {[info exists gated_sinks($side)]} {
      lassign [glc_centroid $gated_sinks($side)] x y
      set gate_tap [glc_place_buffer clock_macro_gate_tap_$side BUFx12f_ASAP7_75t_L $x $y]
      glc_feed $gate_tap $spine_net($side)
      foreach iterm $gated_sinks($side) {
        lassign [glc_position $iterm] x y
        set gate $macro_gate([[$iterm getInst] getName])
        replace_cell [$gate getName] [lindex [dict get $::glc_ladders MACRO_ICG] 1]
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$gate_tap findITerm Y] getNet]
      }
    }
    if {![info exists macro_sinks($side)]} {
      continue
    }
    lassign [glc_centroid $macro_sinks($side)] x y
    set macro_tap [glc_place_buffer clock_macro_tap_$side BUFx6f_ASAP7_75t_L $x $y]
    glc_feed $macro_tap $spine_net($side)
    set index 0
    foreach pair [glc_clusters $macro_sinks($side) 2 [expr {3 * $diameter}]] {
      lassign [glc_centroid $pair] x y
      set group [glc_place_buffer clock_macro_tap_${side}_group_$index BUFx3_ASAP7_75t_L $x $y]
      glc_feed $group [[$macro_tap findITerm Y] getNet]
      foreach iterm $pair {
        lassign [glc_position $iterm] x y
        set leaf [glc_place_buffer clock_macro_[glc_clock_name [$iterm getInst]] BUFx6f_ASAP7_75t_L $x $y]
        glc_feed $leaf [[$group findITerm Y] getNet]
        glc_move_sinks [list $iterm] [[$leaf findITerm Y] getNet]
      }
      incr index
    }
  }
  global_connect
}

# leaves of a clock
# A leaf is a net of the tree that drives register or macro clock pins, with
# the instance that drives it and the mean slow-corner arrival at those pins.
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
        set total 0.0
        foreach pin $pins {
          set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        lappend leaves [list $driver $macro [expr {$total / [llength $pins]}] [llength $pins]]
      }
    }
    set front $next
  }
  return $leaves
}

proc glc_tree_report {label} {
  estimate_parasitics -placement
  set registers {}
  set macros {}
  foreach leaf [glc_clock_leaves core_clk] {
    lassign $leaf driver macro arrival
    if {$macro} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  set registers [lsort -real $registers]
  set macros [lsort -real $macros]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[glc_clock_buffer $inst] && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
      incr cells
    }
  }
  puts [format "clock_tree %s: register leaves %d from %.1f to %.1f ps, macros %d from %.1f to %.1f ps, %d clock buffers" \
    $label [llength $registers] [lindex $registers 0] [lindex $registers end] \
    [llength $macros] [lindex $macros 0] [lindex $macros end] $cells]
}

# skew trim
# Skew is trimmed where it arises, by the size of the macro taps first, then of
# the group buffers, and then of each leaf driver, never below the size that
# its load needs. A driver whose sinks arrive later than its aim by more than
# the tolerance gets the next faster cell, and an earlier one the next slower.
# A register driver aims at the median register leaf, and a macro's drivers at
# the given lead ahead of the mean arrival at the registers that feed the
# macro. In run r7 only the macro leaves aimed so, and five macros stayed 4 to
# 13 ps late by the placement estimate, their leaves at the largest size behind
# a macro tap that was never sized.
proc glc_driver_above {inst} {
  set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc glc_drives_macro {inst} {
  foreach iterm [[glc_output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc glc_sink_count {inst} {
  set count 0
  foreach iterm [[glc_output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# registers that feed a macro
# The walk goes back from the macro's inputs through logic to register outputs
# and stops at other macros.
proc glc_macro_feeders {macro} {
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend front [$iterm getNet]
    }
  }
  set total 0.0
  set count 0
  array set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[info exists seen([$net getName])]} {
        continue
      }
      set seen([$net getName]) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
          set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
          incr count
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

proc glc_trim {level tolerance macro_lead passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set leaves [glc_clock_leaves core_clk]
    set arrivals [lsort -real [lmap leaf $leaves {
      lassign $leaf driver macro arrival
      if {$macro} continue
      set arrival
    }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # mean arrival below each driver of the level, and its target
    # A register driver aims at the median register leaf. A macro's drivers
    # (its leaf, its group and its tap) aim at the macro's lead ahead of the
    # registers that feed it, a group or tap at the mean of its macros' aims.
    array unset total
    array unset count
    array unset target
    array unset aim
    array unset aims
    foreach leaf $leaves {
      lassign $leaf driver macro arrival pins
      set macro_target ""
      if {$macro} {
        set feeders ""
        foreach iterm [[glc_output_net $driver] getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set feeders [glc_macro_feeders [$iterm getInst]]
          }
        }
        set macro_target [expr {($feeders eq "" ? $median : $feeders) - $macro_lead}]
      }
      if {$level eq "group"} {
        set driver [glc_driver_above $driver]
        if {$driver eq "" || ![string match *_group_* [$driver getName]]} {
          continue
        }
      } elseif {$level eq "macro_tap"} {
        if {!$macro} {
          continue
        }
        set driver [glc_driver_above [glc_driver_above $driver]]
        if {$driver eq "" || ![string match clock_macro_tap_* [$driver getName]]} {
          continue
        }
      }
      set name [$driver getName]
      set total($name) [expr {[info exists total($name)] ? $total($name) + $arrival * $pins : $arrival * $pins}]
      incr count($name) $pins
      if {$macro} {
        set aim($name) [expr {[info exists aim($name)] ? $aim($name) + $macro_target : $macro_target}]
        incr aims($name)
        set target($name) [expr {$aim($name) / $aims($name)}]
      } elseif {![info exists target($name)]} {
        set target($name) $median
      }
    }

    set resized 0
    foreach name [array names total] {
      set inst [[ord::get_db_block] findInst $name]
      set arrival [expr {$total($name) / $count($name)}]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set kind [expr {[glc_drives_macro $inst] ? "MACRO_ICG" : "ICG"}]
      } elseif {[string match clock_macro_* $name] && ![string match clock_macro_tap_* $name]} {
        set kind MACRO
      } else {
        set kind BUF
      }
      set ladder [dict get $::glc_ladders $kind]
      if {[string match clock_macro_tap_* $name]} {
        set floor 0
      } elseif {$kind in {MACRO MACRO_ICG}} {
        set floor 0
      } elseif {$level eq "group"} {
        set floor 1
      } else {
        set floor [glc_leaf_step $kind [glc_sink_count $inst]]
      }
      set step [lsearch -exact $ladder $master]
      if {$step < 0} {
        continue
      }
      if {$arrival > $target($name) + $tolerance && $step < [llength $ladder] - 1} {
        incr step
      } elseif {$arrival < $target($name) - $tolerance && $step > $floor} {
        incr step -1
      } else {
        continue
      }
      replace_cell $name [lindex $ladder $step]
      incr resized
    }
    puts "clock_tree: $level trim pass $pass, median register leaf [format %.1f $median] ps, $resized drivers resized"
    if {$resized == 0} {
      break
    }
  }
}
