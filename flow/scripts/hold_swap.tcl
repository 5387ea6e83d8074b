# threshold swaps on hold paths of the routed block
# A path that holds under the target at FF gets slower cells: an LVT cell on it,
# the launching register included, is swapped to its RVT twin when the twin has
# the same size and pin shapes (glc_same_layout, vt_swap.tcl), the endpoint's hold
# improves, and setup through the cell keeps the margin at SS. Slower cells only
# add delay, so no other hold path gets worse by more than the pin capacitance
# moves. Paths from the test controls are left out: only the flow's own SDC mode
# times them, and every sign-off mode holds them by case analysis.
# Returns the swaps as a list of {instance old new}.

proc glc_lvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || ![glc_same_layout $master $found]} {
    return ""
  }
  return $found
}

# worst setup slack through an instance's pins, in ps
proc glc_inst_setup {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc glc_hold_swaps {target setup_keep {rounds 8}} {
  set tests {scan_en test_mode}
  set swaps {}
  set tried {}
  set stuck {}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    # A swap frees the timing graph's edges that earlier path objects point to, so
    # the endpoints are kept by name and each path is found again.
    set names [lmap end [find_timing_paths -path_delay min -corner fast -slack_max [expr {$target - 1e-3}] \
      -group_path_count 1000 -endpoint_path_count 1] {get_full_name [$end pin]}]
    foreach end_name $names {
      set end_pin [sta::find_pin $end_name]
      set hold [get_property $end_pin slack_min]
      if {$hold >= $target} {
        continue
      }
      set end [lindex [find_timing_paths -to $end_pin -path_delay min -corner fast -endpoint_path_count 1] 0]
      set start [get_property $end startpoint]
      if {[get_property $start is_port] && [get_full_name $start] in $tests} {
        continue
      }
      set done 0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$inst getName]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set old [$inst getMaster]
        set new [glc_lvt_twin $old]
        if {$new eq ""} {
          continue
        }
        replace_cell $name [$new getName]
        set after [get_property $end_pin slack_min]
        if {$after > $hold && [glc_inst_setup $inst] >= $setup_keep} {
          lappend swaps [list $name [$old getName] [$new getName]]
          puts [format "eco hold: %s %s -> %s, %s hold %.1f -> %.1f ps" $name [$old getName] [$new getName] \
            $end_name $hold $after]
          set changed 1
          set done 1
          break
        }
        replace_cell $name [$old getName]
      }
      if {!$done} {
        dict set stuck $end_name $hold
      } else {
        dict unset stuck $end_name
      }
    }
    if {!$changed} {
      break
    }
  }
  dict for {name hold} $stuck {
    if {[get_property [sta::find_pin $name] slack_min] < $target} {
      puts [format "eco hold: %s left at %.1f ps, no LVT cell on its path that can take the swap" $name \
        [get_property [sta::find_pin $name] slack_min]]
    }
  }
  return $swaps
}
