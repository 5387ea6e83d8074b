source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set scripts [file dirname [info script]]
set block [ord::get_db_block]

# Repair on the routed block without routing again
# The route stage is repaired to margin at the tree and at global route, so
# that the routed block meets timing by itself. This stage only swaps the
# threshold voltage of cells on setup paths (RVT to LVT) and on hold paths
# (LVT to RVT) that the extraction still finds short, since a swap between the
# LVT and RVT flavours of a cell keeps its layout and pins, and every wire stays
# valid. Anything else that the extraction finds (slew, capacitance) is
# reported here and left to sign-off. An incremental detailed route of repaired nets was tried in runs r4,
# r5 and r7 and never finished clean on this block (run r7 record).

# fillers out before any timing
# The estimator stops on an inconsistent state when the database is edited
# after parasitics are read, so fillers are removed first, and placement
# estimates are made before the extraction is read.
remove_fillers
estimate_parasitics -placement

# parasitics by corner
# The extracted SPEF is read once for each corner, since a single read left
# the fast corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc [file normalize [file join $scripts .. .. constraints glc.sdc]]
set_propagated_clock [all_clocks]

# The flow's SDC mode holds the gated macros' inputs 8 ps further out for the
# estimates' sake (constraints/glc.sdc). On the extraction the clock's own hold
# uncertainty applies, as in sign-off.
set gated_macro_clocks [get_pins -quiet -of_objects \
  [get_cells -quiet {encoded_store.encoded_bank*.data.macro encoded_store.tag_ram*.tags.macro}] -filter "name == clk"]
if {[llength $gated_macro_clocks] != 6} {
  error "eco: [llength $gated_macro_clocks] gated macro clock pins found, 6 expected"
}
unset_clock_uncertainty -hold $gated_macro_clocks

proc glc_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s: %s setup %.1f ps (tns %.1f), hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
glc_report before
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded

source [file join $scripts vt_swap.tcl]

# threshold swaps on setup paths
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# The global router follows every master swap, so it is started first, with
# the route stage's layers, or the swap stops on its uninitialised state.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.05
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -verbose

# threshold swaps on hold paths
# Hold must be at least +6 ps at every corner; the extraction here read within
# 0.1 ps of sign-off at FF in run r20. Paths under 8 ps at FF get LVT cells
# swapped to RVT where setup through the cell keeps the 10 ps setup margin
# (hold_swap.tcl). In run r21 the route left 13 macro write-data inputs under
# 8 ps at FF (4.2 ps the worst), each fed straight from an LVT register.
source [file join $scripts hold_swap.tcl]
set hold_swaps [glc_hold_swaps 8.0 10.0]
puts "eco: [llength $hold_swaps] cells swapped to RVT on hold paths"
global_route -end_incremental

# Every swapped cell must keep its size and pin shapes, or its wires would no
# longer meet its pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added by the repair, which must only swap thresholds"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {![glc_same_layout $old $new]} {
    error "eco: $name went from [$old getName] to [$new getName], whose size or pins differ"
  }
  incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco: the repair removed cells, which must only swap thresholds"
}
puts "eco: $swapped cells swapped to another threshold flavour, every wire kept"

glc_report after
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded

# The session's database is not written: the extraction orders every wire
# of the block anew, and a block written from it drew thousands of wire ends
# short in its DEF and GDS (run r8: 23,302 V1 enclosure and 2,808 corner
# spacing markers beyond a stock block's). The swaps are written as a list, and
# eco_apply.py makes them on the routed database as the router wrote it.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps
