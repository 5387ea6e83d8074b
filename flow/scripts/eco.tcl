source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set scripts [file dirname [info script]]
set block [ord::get_db_block]
source [file join $scripts trunk.tcl]

# reserved tracks and padding
# Detailed routing released the spine obstructions, so they are put back
# before anything is routed again.
source [file join $scripts rules.tcl]

# fillers out before any timing
# The estimator stops on an inconsistent state when the database is edited
# after parasitics are read, so fillers are removed first.
remove_fillers

# parasitics by corner
# The extracted SPEF is read once for each corner, since a single read left
# the fast corner's hold a few picoseconds off. Placement estimates are made
# first, so that the resizer estimates the nets that it changes instead of
# timing them without wires.
proc glc_extract {name} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc glc_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s: %s setup %.1f ps (tns %.1f), hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

define_process_corner -ext_model_index 0 X
glc_extract 5_4_eco_before

# constraints with the tree built
set ::clock_tree_built 1
read_sdc [file normalize [file join $scripts .. .. constraints glc.sdc]]
set_propagated_clock [all_clocks]
glc_report before
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded

# cells and nets before the edits
proc glc_snapshot {} {
  set block [ord::get_db_block]
  array unset ::glc_cell
  array unset ::glc_pins
  foreach inst [$block getInsts] {
    set ::glc_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set ::glc_pins([$net getName]) [lsort $pins]
  }
}

# nets whose pins were added, removed, moved or resized since the snapshot
proc glc_changed_nets {} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![info exists ::glc_cell([$inst getName])] || $::glc_cell([$inst getName]) ne $now} {
        set moved 1
      }
    }
    if {$moved || ![info exists ::glc_pins($name)] || $::glc_pins($name) ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# repairs on the extracted database
glc_snapshot
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.05
global_route -start_incremental

# The block is routed again after the repairs, which moved the worst setup
# path by 40 ps in run r4 (through a slew buffer with 20 loads and a gate whose
# routed load was heavier than estimated), so the margins are wide and no
# buffer is removed.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 30 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 8 -allow_setup_violations

# one delay cell per macro input
source [file join $scripts macro_hold.tcl]
glc_merge_macro_hold_chains 10

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::glc_cell($name)] &&
      $::glc_cell($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# wires of the changed nets
# Only nets whose pins were added, removed, moved or resized lose their wires.
# The detailed route runs in a process of its own on the written database, as
# the flow's route step does, because routing inside this session left rule
# violations that the router did not report (run r5).
set changed [glc_changed_nets]
set trunks [glc_trunk_nets]
set guides 0
foreach net $trunks {
  incr guides [glc_trunk_guides $net]
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets changed and unrouted, [llength $trunks] trunk nets given $guides guides"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
