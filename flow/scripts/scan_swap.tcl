set block [ord::get_db_block]
set db [ord::get_db]

# scan enable and the interim scan input
# Until the chains are stitched every SI pin hangs on one tie-low net.
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $tie_net

# flop replacement
# odb cannot swap masters with different pins, so each flop is rebuilt under its
# own name with the scan twin of the same drive and flavor. Flops under
# GLC_SCAN_EXCLUDE (the reset synchronisers) keep their masters.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(GLC_SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops, $kept kept"
