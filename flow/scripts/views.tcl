# hand-off views of the routed block, one corner a session
# With several corners loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
set results $::env(GLC_RESULTS)
set views $::env(GLC_VIEWS)
set corner $::env(GLC_VIEW_CORNER)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach file [glob -nocomplain $libdir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $libdir/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(GLC_ROOT)/constraints/glc.sdc

# the clock ports are ideal edges in the model
# The SDC's driving cell on the clock ports would be counted into every arc.
set_input_transition 0 [get_ports {core_clk ring_clk}]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name glc_$corner $views/glc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $views/glc.lef
  write_verilog $views/glc.v
  write_sdc -no_timestamp $views/glc_func.sdc
}
