set scripts [file dirname [info script]]
source [file join $scripts trunk.tcl]

# trunk guides on M6 and M7
set trunks [glc_trunk_nets]
set created 0
foreach net $trunks {
  incr created [glc_trunk_guides $net]
}
puts "grt_post: [llength $trunks] trunk nets, $created guides made on M6, M7 and pin via stacks"
