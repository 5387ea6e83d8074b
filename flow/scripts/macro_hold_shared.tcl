# macro inputs behind hold cells that other ends share (route stage)
# The macro-input hold stage after global routing (macro_hold.tcl) merges the
# hold cells in front of a macro input into one delay cell only where every
# load behind them is a macro input. In run r23 the repairs before it had put
# hold cells on the outputs of registers that feed a gated macro's address and
# other ends as well, and four macro inputs stayed behind two hold cells on one
# path, against the plan's one delay cell per macro input (specification, Clock
# tree): tag RAM 0's addr_in[1] and addr_in[4] (a delay cell in front of the pin
# and a hold cell on the address register's output, logic between) and the
# encoded banks 2 and 3's addr_in[0] (two hold cells on the fill address, a NAND2
# between).
# For each macro input still behind more than one hold cell, the hold cells that
# feed only such inputs are taken out. The one hold cell left on its path, which
# other ends share, is then sized through the delay cells until every such input
# behind it has the hold margin at FF, as long as setup through it keeps the
# setup margin at SS. An input left with no hold cell gets a delay cell of its
# own (macro_hold.tcl). Where the sized shared cell still leaves an input short,
# the shared cell goes too, and each input and each other end behind it that
# needs one gets a delay cell of its own. An input behind two or more shared
# hold cells is left as it is, and any input still behind more than one hold
# cell at the end stops the stage. The procedure returns the names of the cells
# it resized or inserted, which the caller legalises.
proc glc_merge_shared_macro_hold {margin setup_margin} {
  set block [ord::get_db_block]
  set sizes {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  estimate_parasitics -placement

  # registers, macros and clock gates end a cone (macro_hold.tcl)
  set ::glc_sequential {}
  foreach pin [all_registers -clock_pins] {
    dict set ::glc_sequential [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::glc_sequential [$inst getName] 1
      lappend macros $inst
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      dict set ::glc_sequential [$inst getName] 1
    }
  }

  set targets [glc_macro_inputs_over_one_hold_cell $macros]
  if {[dict size $targets] == 0} {
    puts "macro hold shared: no macro input behind more than one hold cell"
    return {}
  }

  # ends of each hold cell; a private one feeds such inputs only
  set ends {}
  dict for {name holds} $targets {
    foreach hold $holds {
      if {![dict exists $ends $hold]} {
        dict set ends $hold [glc_hold_fanout [$block findInst $hold]]
      }
    }
  }
  set private {}
  dict for {hold found} $ends {
    set only 1
    foreach end $found {
      if {$end in {register port} || ![dict exists $targets $end]} {
        set only 0
      }
    }
    if {$only} {
      dict set private $hold 1
    }
  }

  # inputs that can be mended, each with its shared hold cell or none
  set shared_of {}
  set left {}
  dict for {name holds} $targets {
    set shared [lmap hold $holds {expr {[dict exists $private $hold] ? [continue] : $hold}}]
    if {[llength $shared] > 1} {
      dict set left $name "behind [llength $shared] shared hold cells ([join $shared {, }])"
    } else {
      dict set shared_of $name [lindex $shared 0]
    }
  }
  # a private hold cell goes only when every input behind it is mended
  set doomed {}
  foreach hold [dict keys $private] {
    set keep 0
    foreach end [dict get $ends $hold] {
      if {[dict exists $left $end]} {
        set keep 1
      }
    }
    if {!$keep} {
      lappend doomed $hold
    }
  }
  foreach hold $doomed {
    glc_bypass [$block findInst $hold]
  }
  estimate_parasitics -placement

  # the shared hold cell of each group, sized up
  set changed {}
  set groups {}
  dict for {name hold} $shared_of {
    dict lappend groups $hold $name
  }
  dict for {hold names} $groups {
    if {$hold eq ""} {
      estimate_parasitics -placement
      foreach name $names {
        set buffer [glc_insert_delay_cell [sta::find_pin $name] [lindex $sizes 0]]
        glc_estimate_nets [glc_cell_nets $buffer]
        glc_size_delay_cell $buffer [sta::find_pin $name] $sizes $margin
        lappend changed [$buffer getName]
      }
      continue
    }
    set inst [$block findInst $hold]
    set original [[$inst getMaster] getName]
    set best $original
    set best_hold [glc_group_hold $names]
    foreach size [concat [list $original] $sizes] {
      glc_swap_cell $inst $size
      sta::delays_invalid
      set group_hold [glc_group_hold $names]
      set setup [glc_setup_through $inst]
      if {$setup >= $setup_margin && $group_hold > $best_hold} {
        set best $size
        set best_hold $group_hold
      }
      if {$setup < $setup_margin || $group_hold >= $margin} {
        break
      }
    }
    glc_swap_cell $inst $best
    sta::delays_invalid
    if {$best ne $original} {
      lappend changed $hold
    }
    puts [format "macro hold shared: %s %s -> %s for %s, hold %.1f ps at FF, setup through it %.1f ps at SS" \
      $hold $original $best [join $names {, }] [glc_group_hold $names] [glc_setup_through $inst]]
    if {$best_hold >= $margin} {
      continue
    }
    # Where the shared cell can't give the margin within setup (the input's
    # worst path may not pass through it), it is taken out, and each input
    # gets a delay cell of its own in front of its pin. Every other end behind
    # the shared cell that falls below the margin without it gets one too: a
    # macro input among them was behind this one hold cell only (else it
    # would be one of the inputs), so it ends behind one again. In run r24 the
    # shared cells hold12660 and hold12734 were kept for encoded bank 1's
    # addr_in[4] and addr_in[6], and banks 2 and 3 were left behind two hold
    # cells each. Only an output port behind it, which takes no delay cell
    # here, keeps the shared cell; its inputs then stay over the rule, which
    # the count below reports.
    set own [glc_cell_delay $inst]
    set others [glc_ends_through $inst $names]
    set ports {}
    dict for {end found} $others {
      lassign $found pin slack
      if {[string first / $end] < 0 && $slack - $own < $margin} {
        lappend ports $end
      }
    }
    if {[llength $ports] == 0} {
      glc_bypass $inst
      set changed [lmap name $changed {expr {$name eq $hold ? [continue] : $name}}]
      estimate_parasitics -placement
      puts [format "macro hold shared: %s taken out (%.1f ps), %d other ends behind it" $hold $own [dict size $others]]
      dict for {end found} $others {
        lassign $found pin slack
        set now [glc_hold_slack $pin fast min]
        if {$now >= $margin} {
          continue
        }
        set buffer [glc_insert_delay_cell $pin [lindex $sizes 0]]
        glc_estimate_nets [glc_cell_nets $buffer]
        lassign [glc_size_delay_cell $buffer $pin $sizes $margin] pin_hold pin_setup
        lappend changed [$buffer getName]
        puts [format "macro hold shared: %s behind %s at %.1f ps without it, delay cell %s in front of it, hold %.1f ps at FF, setup %.1f ps at SS" \
          $end $hold $now [[$buffer getMaster] getName] $pin_hold $pin_setup]
      }
    } else {
      puts [format "macro hold shared: %s kept for output ports %s" $hold [join $ports {, }]]
    }
    estimate_parasitics -placement
    foreach name $names {
      set buffer [glc_insert_delay_cell [sta::find_pin $name] [lindex $sizes 0]]
      glc_estimate_nets [glc_cell_nets $buffer]
      lassign [glc_size_delay_cell $buffer [sta::find_pin $name] $sizes $margin] pin_hold pin_setup
      lappend changed [$buffer getName]
      puts [format "macro hold shared: %s delay cell %s in front of it, hold %.1f ps at FF, setup %.1f ps at SS" \
        $name [[$buffer getMaster] getName] $pin_hold $pin_setup]
    }
  }

  dict for {name reason} $left {
    puts "macro hold shared: left $name, $reason"
  }
  set ::glc_fanin {}
  set ::glc_fanin_open {}
  set still [glc_macro_inputs_over_one_hold_cell $macros]
  puts [format "macro hold shared: %d inputs behind more than one hold cell, %d hold cells removed, %d cells resized or inserted, %d inputs still over" \
    [dict size $targets] [llength $doomed] [llength $changed] [dict size $still]]
  # the plan's one delay cell per macro input, held before the detailed route
  if {[dict size $still] > 0} {
    error "macro hold shared: inputs still behind more than one hold cell: [join [dict keys $still] {, }]"
  }
  return $changed
}

# macro input pin name -> its hold cells, for inputs with more than one on a path
proc glc_macro_inputs_over_one_hold_cell {macros} {
  set ::glc_fanin {}
  set ::glc_fanin_open {}
  set found {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      glc_hold_fanin $net
      lassign [dict get $::glc_fanin $net] depth removed holds
      if {$depth > 1} {
        dict set found [$inst getName]/[[$iterm getMTerm] getName] $holds
      }
    }
  }
  return $found
}

proc glc_group_hold {names} {
  set worst 1e9
  foreach name $names {
    set worst [expr {min($worst, [glc_hold_slack [sta::find_pin $name] fast min])}]
  }
  return $worst
}

# ends of FF hold paths through a cell's output other than the given pins:
# name -> {pin, worst slack there}; a port's name has no /. The pins are kept
# as the timer's objects, since it finds no pin by a name without escapes.
proc glc_ends_through {inst names} {
  set ends {}
  # the timer spells names without the database's escapes
  set names [lmap name $names {string map {\\ {}} $name}]
  foreach path [find_timing_paths -through [sta::find_pin [$inst getName]/Y] -path_delay min -corner fast \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {$end ni $names && (![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 1])} {
      dict set ends $end [list $pin $slack]
    }
  }
  return $ends
}

proc glc_setup_through {inst} {
  set worst 1e9
  foreach path [find_timing_paths -through [sta::find_pin [$inst getName]/Y] -path_delay max -corner slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}
