# hold repair names its buffers hold<n>, and HB cells are the kit's delay cells
proc glc_is_hold_cell {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc glc_hold_slack {pin corner delay} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}

# early arrival at Y less early arrival at A, worse edge
proc glc_cell_delay {inst} {
  set delay 0.0
  foreach edge {rise fall} {
    set late [get_property [sta::find_pin [$inst getName]/Y] arrival_min_$edge]
    set early [get_property [sta::find_pin [$inst getName]/A] arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e9 && abs($early) < 1e9} {
      set delay [expr {max($delay, $late - $early)}]
    }
  }
  return $delay
}

proc glc_delay_order {delays a b} {
  expr {[dict get $delays $a] < [dict get $delays $b] ? -1 : 1}
}

proc glc_cell_nets {inst} {
  lmap term {A Y} {[[$inst findITerm $term] getNet] getName}
}

proc glc_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

proc glc_net_driver {net} {
  lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] end
}

proc glc_chain_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  }
  expr {[get_property $cell is_buffer] ? "buffer" : ([get_property $cell is_inverter] ? "inverter" : "")}
}

# buffers and inverters in front of a net up to the farthest hold cell
proc glc_hold_chain {net} {
  set walk {}
  set chain {}
  while 1 {
    set driver [glc_net_driver $net]
    if {$driver eq "" || [dict exists $::glc_sequential [$driver getName]] || [glc_chain_kind $driver] eq "" ||
        [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return $chain
    }
    lappend walk $driver
    if {[glc_is_hold_cell $driver]} {
      set chain $walk
    }
    set net [[$driver findITerm A] getNet]
  }
}

# hold cells in the fan-in of a net
# Each net keeps the most hold cells on one path, the most hold-cell delay on
# one path and the hold cells themselves. The delay is summed along a path, so
# it bounds what removing the cells takes away. Registers and macros end the
# trace, and so does a net whose own fan-in is still open (a loop).
proc glc_hold_fanin {net} {
  if {[dict exists $::glc_fanin $net] || [dict exists $::glc_fanin_open $net]} {
    return
  }
  dict set ::glc_fanin_open $net 1
  set depth 0
  set removed 0.0
  set holds {}
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {![$term isOutputSignal] || [dict exists $::glc_sequential [$driver getName]]} {
      continue
    }
    set behind 0
    set behind_delay 0.0
    foreach input [$driver getITerms] {
      set upstream [$input getNet]
      if {![$input isInputSignal] || $upstream eq "NULL"} {
        continue
      }
      glc_hold_fanin $upstream
      if {[dict exists $::glc_fanin $upstream]} {
        lassign [dict get $::glc_fanin $upstream] up_depth up_delay up_holds
        set behind [expr {max($behind, $up_depth)}]
        set behind_delay [expr {max($behind_delay, $up_delay)}]
        lappend holds {*}$up_holds
      }
    }
    set own [glc_is_hold_cell $driver]
    if {$own} {
      lappend holds [$driver getName]
    }
    set depth [expr {max($depth, $own + $behind)}]
    set removed [expr {max($removed, ($own ? [glc_cell_delay $driver] : 0.0) + $behind_delay)}]
  }
  dict set ::glc_fanin $net [list $depth $removed [lsort -unique $holds]]
  dict unset ::glc_fanin_open $net
}

# macro inputs, registers and ports that a cell feeds through logic
proc glc_hold_fanout {inst} {
  set found {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend found port
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal]} {
          continue
        } elseif {[[$load_inst getMaster] isBlock]} {
          lappend found [$load_inst getName]/[[$load getMTerm] getName]
        } elseif {[dict exists $::glc_sequential [$load_inst getName]]} {
          lappend found register
        } else {
          lappend queue $load_inst
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The resizer's commands stop on an inconsistent state (EST-0104) when nets
# were edited directly since the last estimate and no extraction is read, as
# at global route, so the whole block is estimated from placement again after
# such edits.
proc glc_refresh_parasitics {} {
  estimate_parasitics -placement
}

proc glc_insert_delay_cell {pin cell} {
  sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name macro_hold -net_name macro_hold_net]
}

# Buffers are taken out by moving their loads onto the input net, because
# remove_buffers stops on GRT-0703 once incremental global routing has started.
proc glc_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach term [glc_loads $output] {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# The resizer leaves new and merged nets without parasitics when the others
# come from extraction, so each edited net is estimated from its placement. An
# estimate made this way doesn't reach the incremental timer, so delays are
# recomputed in full after each batch.
proc glc_estimate_nets {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    if {[$block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
  sta::delays_invalid
}

proc glc_swap_cell {inst cell} {
  replace_cell [$inst getName] $cell
  foreach name [glc_cell_nets $inst] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# smallest delay cell that meets the hold margin at FF and setup at SS
proc glc_size_delay_cell {buffer pin cells margin} {
  set index [lsearch -exact $cells [[$buffer getMaster] getName]]
  while 1 {
    set hold [glc_hold_slack $pin fast min]
    set setup [glc_hold_slack $pin slow max]
    if {$hold >= $margin && $setup >= 0 && $index > 0} {
      glc_swap_cell $buffer [lindex $cells $index-1]
      if {[glc_hold_slack $pin fast min] >= $margin && [glc_hold_slack $pin slow max] >= 0} {
        incr index -1
        continue
      }
      glc_swap_cell $buffer [lindex $cells $index]
      break
    }
    if {$hold >= $margin || $index == [llength $cells] - 1} {
      break
    }
    incr index
    glc_swap_cell $buffer [lindex $cells $index]
  }
  return [list [glc_hold_slack $pin fast min] [glc_hold_slack $pin slow max]]
}

proc glc_merge_macro_hold_chains {margin} {
  set block [ord::get_db_block]
  set cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  # registers and macros
  set ::glc_sequential {}
  foreach pin [all_registers -clock_pins] {
    dict set ::glc_sequential [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  # A clock gate's enable has a hold check of its own, so a gate ends a cone
  # as a register does.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::glc_sequential [$inst getName] 1
      lappend macros $inst
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      dict set ::glc_sequential [$inst getName] 1
    }
  }

  # macro inputs behind more than one hold cell
  set ::glc_fanin {}
  set ::glc_fanin_open {}
  set pins {}
  set targets {}
  set ends {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      dict set pins $name $net
      glc_hold_fanin $net
      lassign [dict get $::glc_fanin $net] depth removed holds
      if {$depth > 1} {
        lappend targets $name
        foreach hold $holds {
          if {![dict exists $ends $hold]} {
            dict set ends $hold [glc_hold_fanout [$block findInst $hold]]
          }
        }
      }
    }
  }
  if {[llength $targets] == 0} {
    puts "macro hold: no macro input behind more than one hold cell"
    return
  }

  # delay of each cell
  # Each delay cell is tried in the place of a hold cell that feeds macro inputs
  # only, and the hold cell is put back. The swap leaves its two nets without
  # parasitics until the other edited nets are estimated.
  set probe ""
  dict for {hold found} $ends {
    if {"register" ni $found && "port" ni $found} {
      set probe [$block findInst $hold]
      break
    }
  }
  set delays {}
  if {$probe ne ""} {
    set original [[$probe getMaster] getName]
    foreach cell $cells {
      replace_cell [$probe getName] $cell
      dict set delays $cell [glc_cell_delay $probe]
    }
    replace_cell [$probe getName] $original
    set cells [lsort -command [list glc_delay_order $delays] $cells]
    set longest [dict get $delays [lindex $cells end]]
  }

  # inputs that can take one cell
  # A hold cell goes only when every load behind it is a macro input that is
  # merged too, because a register or port behind it would lose its hold. An
  # input is merged when all hold cells in its cone go and the longest delay
  # cell, on the slack left after the hold delay is removed, meets the margin.
  set mergeable {}
  dict for {hold found} $ends {
    foreach end $found {
      if {$end ni {register port}} {
        dict set mergeable $end 1
      }
    }
  }
  set unmerged {}
  foreach name [lsort -unique [concat $targets [dict keys $mergeable]]] {
    lassign [dict get $::glc_fanin [dict get $pins $name]] depth removed holds
    set shared 0
    foreach hold $holds {
      if {![dict exists $ends $hold] || "register" in [dict get $ends $hold] || "port" in [dict get $ends $hold]} {
        set shared 1
      }
    }
    if {$shared || $probe eq "" || [glc_hold_slack [sta::find_pin $name] fast min] - $removed + $longest < $margin} {
      dict set unmerged $name 1
      dict unset mergeable $name
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {hold found} $ends {
      set merged [lmap end $found {expr {[dict exists $mergeable $end] ? $end : [continue]}}]
      if {[llength $merged] < [llength $found]} {
        foreach end $merged {
          dict set unmerged $end 1
          dict unset mergeable $end
          set changed 1
        }
      }
    }
  }

  # hold cells out
  set touched {}
  if {$probe ne ""} {
    lappend touched {*}[glc_cell_nets $probe]
  }
  set doomed {}
  dict for {name unused} $mergeable {
    foreach hold [lindex [dict get $::glc_fanin [dict get $pins $name]] 2] {
      if {$hold ni $doomed} {
        lappend doomed $hold
        lappend touched {*}[glc_cell_nets [$block findInst $hold]]
      }
    }
  }
  foreach hold $doomed {
    glc_bypass [$block findInst $hold]
  }
  set removed_count [llength $doomed]
  dict for {name unused} $mergeable {
    lappend touched [[[sta::sta_to_db_pin [sta::find_pin $name]] getNet] getName]
  }

  # one delay cell per input
  # Every cell is chosen on the slack without hold cells, before any is
  # inserted. The first estimate waits for the first inserted cell, since the
  # estimator crashes when no resizer command has run yet.
  set choice {}
  dict for {name unused} $mergeable {
    set slack [glc_hold_slack [sta::find_pin $name] fast min]
    set index 0
    while {$index < [llength $cells] - 1 && [dict get $delays [lindex $cells $index]] < $margin - $slack} {
      incr index
    }
    dict set choice $name [lindex $cells $index]
  }
  set buffers {}
  glc_refresh_parasitics
  dict for {name cell} $choice {
    set buffer [glc_insert_delay_cell [sta::find_pin $name] $cell]
    dict set buffers $name $buffer
    lappend touched {*}[glc_cell_nets $buffer]
  }
  if {[dict size $buffers] > 0} {
    glc_estimate_nets $touched
    set touched {}
  }
  dict for {name buffer} $buffers {
    glc_size_delay_cell $buffer [sta::find_pin $name] $cells $margin
  }

  # inputs left, driven from in front of their chain
  # Each input left is moved off its buffer chain and driven through its own
  # delay cell from the net in front of the farthest hold cell of the chain,
  # which stays for its other loads. An odd number of inverters after that hold
  # cell is made up by a copy of the one nearest the source, placed at the
  # source's driver (beside the macro pin when the source is a port). Inputs
  # judged short of delay are tried too, since that judgement only bounds the
  # delay removed.
  set reasons {}
  set detached {}
  set plans {}
  set serial 0
  foreach name [lsort [dict keys $unmerged]] {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set walk [glc_hold_chain $net]
    if {[llength $walk] == 0} {
      dict set reasons $name "no hold cell in the buffer chain in front of the pin"
      continue
    }
    set source [[[lindex $walk end] findITerm A] getNet]
    set inverters [lmap inst $walk {expr {[glc_chain_kind $inst] eq "inverter" ? $inst : [continue]}}]

    $iterm disconnect
    set inverter ""
    set driven $source
    if {[llength $inverters] % 2 == 1} {
      while {[$block findInst macro_hold_inv$serial] ne "NULL" || [$block findNet macro_hold_inv_net$serial] ne "NULL"} {
        incr serial
      }
      set inverter [odb::dbInst_create $block [[lindex $inverters end] getMaster] macro_hold_inv$serial]
      set driven [odb::dbNet_create $block macro_hold_inv_net$serial]
      [$inverter findITerm A] connect $source
      [$inverter findITerm Y] connect $driven
      set place [glc_net_driver $source]
      if {$place ne ""} {
        $inverter setLocation {*}[$place getLocation]
      } else {
        set box [$iterm getBBox]
        $inverter setLocation [$box xMin] [$box yMin]
      }
      $inverter setPlacementStatus PLACED
    }
    $iterm connect $driven
    dict set plans $name [list $walk $source $net $inverter $driven]
  }

  # The pins are moved for all inputs first and the delay cells inserted after
  # one estimate, since each estimate of the block takes seconds.
  glc_refresh_parasitics
  dict for {name plan} $plans {
    lassign $plan walk source net inverter driven
    set buffer [glc_insert_delay_cell [sta::find_pin $name] [lindex $cells 0]]
    lappend touched [$source getName] [$net getName] [$driven getName] [lindex [glc_cell_nets $buffer] 1]
    dict set detached $name [list $walk $source $net $inverter $buffer]
  }
  if {[dict size $detached] > 0} {
    glc_estimate_nets $touched
    set touched {}
  }

  # cell delays on a new cell when no hold cell could take them
  if {[dict size $delays] == 0 && [dict size $detached] > 0} {
    set probe [lindex [dict values $detached] 0 end]
    foreach cell $cells {
      glc_swap_cell $probe $cell
      sta::delays_invalid
      dict set delays $cell [glc_cell_delay $probe]
    }
    set cells [lsort -command [list glc_delay_order $delays] $cells]
    glc_swap_cell $probe [lindex $cells 0]
    sta::delays_invalid
  }

  # inverter copies by slew
  # A copy drives the wire from the chain's source to the delay cell at the
  # macro, so it is sized up until the delay cell's input slew is within the
  # limit.
  set limit [sta::max_slew_check_limit]
  dict for {name plan} $detached {
    lassign $plan walk source net inverter buffer
    if {$inverter eq ""} {
      continue
    }
    set flavour [regsub {.*_ASAP7_} [[$inverter getMaster] getName] ""]
    set sizes {}
    foreach cell [lmap cell [get_lib_cells */INVx*_ASAP7_$flavour] {get_property $cell name}] {
      if {[regexp {^INVx(\d+)_} $cell -> drive] && ![get_property [lindex [get_lib_cells */$cell] 0] dont_use]} {
        dict set sizes $drive $cell
      }
    }
    set sizes [lmap drive [lsort -integer [dict keys $sizes]] {dict get $sizes $drive}]
    set index [lsearch -exact $sizes [[$inverter getMaster] getName]]
    while {$index >= 0 && $index < [llength $sizes] - 1 &&
           [get_property [sta::find_pin [$buffer getName]/A] slew_max] > $limit} {
      incr index
      glc_swap_cell $inverter [lindex $sizes $index]
      sta::delays_invalid
    }
  }

  dict for {name plan} $detached {
    glc_size_delay_cell [lindex $plan end] [sta::find_pin $name] $cells $margin
  }

  # back onto the chain where one cell can't serve
  dict for {name plan} $detached {
    lassign $plan walk source net inverter buffer
    set pin [sta::find_pin $name]
    set hold [glc_hold_slack $pin fast min]
    set setup [glc_hold_slack $pin slow max]
    if {$hold >= $margin && $setup >= 0} {
      continue
    }
    set delay [glc_cell_delay $buffer]
    set cell [[$buffer getMaster] getName]
    if {$hold < $margin} {
      dict set reasons $name [format "no single cell meets hold (%.1f ps needed, %s gives %.1f ps)" \
        [expr {$delay + $margin - $hold}] $cell $delay]
    } else {
      dict set reasons $name [format "setup fails with the cell that meets hold (%s, setup %.1f ps)" $cell $setup]
    }
    lappend touched [$source getName] [$net getName]
    glc_bypass $buffer
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
    if {$inverter ne ""} {
      glc_bypass $inverter
    }
    dict unset detached $name
  }

  # chain cells left without loads
  set chains {}
  dict for {name plan} $detached {
    foreach inst [lindex $plan 0] {
      dict set chains [$inst getName] $inst
    }
  }
  set hold_removed $removed_count
  set changed 1
  while {$changed} {
    set changed 0
    dict for {cell inst} $chains {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [glc_loads $output]] == 0)} {
        lappend touched [[[$inst findITerm A] getNet] getName]
        incr hold_removed [glc_is_hold_cell $inst]
        incr removed_count
        glc_bypass $inst
        dict unset chains $cell
        set changed 1
      }
    }
  }

  # hold cells further up, behind logic
  set behind_logic 0
  dict for {name plan} $detached {
    lassign $plan walk source net inverter buffer
    lappend touched [$source getName]
    if {[dict exists $::glc_fanin $source] && [lindex [dict get $::glc_fanin $source] 0] > 0} {
      incr behind_logic
      puts "macro hold: $name keeps a hold cell behind logic in front of [$source getName]"
    }
    dict set buffers $name $buffer
  }
  if {[dict size $buffers] > 0} {
    glc_estimate_nets $touched
  }

  # final sizes
  glc_refresh_parasitics
  set short {}
  set used {}
  dict for {name buffer} $buffers {
    lassign [glc_size_delay_cell $buffer [sta::find_pin $name] $cells $margin] hold setup
    set cell [[$buffer getMaster] getName]
    dict incr used $cell
    if {$hold < $margin || $setup < 0} {
      lappend short [format "%s (%s, hold %.1f ps, setup %.1f ps)" $name $cell $hold $setup]
    }
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  # summary
  set left {}
  set causes {}
  foreach name [lsort $targets] {
    if {[dict exists $reasons $name]} {
      lappend left $name
      puts "macro hold: left $name, [dict get $reasons $name]"
      dict incr causes [regsub {hold cell \S+} [regsub { \(.*\)} [dict get $reasons $name] ""] "a hold cell"]
    }
  }
  foreach line $short {
    puts "macro hold: short $line"
  }
  set copies [llength [lmap plan [dict values $detached] {expr {[lindex $plan 3] ne "" ? 1 : [continue]}}]]
  puts [format "macro hold: %d inputs merged (%d off shared chains, %d of them with an inverter copy), %d cells removed (%d hold cells), %d delay cells inserted (%s), %d inputs left (%s), %d below the %.1f ps margin, %d merged inputs still behind a hold cell before logic" \
    [dict size $buffers] [dict size $detached] $copies $removed_count $hold_removed [dict size $buffers] \
    [join [lmap {cell count} $used {format "%s %d" $cell $count}] ", "] \
    [llength $left] [join [lmap {cause count} $causes {format "%d %s" $count $cause}] ", "] [llength $short] $margin \
    $behind_logic]
}
