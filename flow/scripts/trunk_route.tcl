source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]
set block [ord::get_db_block]

# trunk alone
# Every other signal net is made special for this route, so the router reads
# it as fixed and routes only the trunk.
set trunks [glc_trunk_nets]
foreach net $trunks {
  set is_trunk([$net getName]) 1
}
# The router stops on a guide of a special net, so the held nets' guides are
# kept aside and put back after this route.
set held {}
set kept {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists is_trunk([$net getName])]} {
    $net setSpecial
    lappend held $net
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
}
puts "trunk_route: [llength $trunks] trunk nets routed alone, [llength $held] nets held, [llength $kept] guides kept aside"

# trunk on its guides
# The guides hold the trunk on M6 and M7 with a via stack at each pin. With M2
# to M5 also blocked by obstructions outside 0.4 um windows at the pins, each
# pass of the router took 14 minutes for the trunk alone and left 298
# violations after two passes (run r7), so the guides alone steer it.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt -droute_end_iter 64 -verbose 1

# the trunk held for the full route
foreach net $held {
  $net clearSpecial
}
foreach item $kept {
  lassign $item net layer via_layer x1 y1 x2 y2 congested jumper connected
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
}
set unrouted {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "trunk_route: [llength $unrouted] trunk nets left unrouted: [lrange $unrouted 0 9]"
}
puts "trunk_route: [glc_hold_trunk $trunks] trunk shapes held"
orfs_write_db $::env(RESULTS_DIR)/5_1_trunk.odb
