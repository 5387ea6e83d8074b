source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_base.odb 5_0_eco_base.sdc
set scripts [file dirname [info script]]
set block [ord::get_db_block]

# change file
# One statement a line: base SHA256 (the base's final database, exactly once),
# spare INSTANCE, net NAME, connect INSTANCE PIN NET [from OLD_NET], and
# tie INSTANCE PIN for a spare's input that the change leaves on its module's
# tie net on purpose.
set statements {}
set handle [open $::env(GLC_ECO_CHANGE)]
set number 0
set base_hashes {}
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  set expected [dict create base {2} spare {2} net {2} connect {4 6} tie {3}]
  set keyword [lindex $words 0]
  if {![dict exists $expected $keyword] || [llength $words] ni [dict get $expected $keyword] ||
      ([llength $words] == 6 && [lindex $words 4] ne "from")} {
    error "eco_metal: line $number of $::env(GLC_ECO_CHANGE) is not a statement: $line"
  }
  if {$keyword eq "base"} {
    lappend base_hashes [lindex $words 1]
    continue
  }
  lappend statements [list $number {*}$words]
}
close $handle

# the base named by the change file
# The stage copies the base's 6_final.odb to 5_0_eco_base.odb. Its digest, the
# SHA-256 of the DEF that OpenDB writes from it before any change, must be the
# one the change file was generated on (scripts/eco_map.py, layout_digest).
if {[llength $base_hashes] != 1} {
  error "eco_metal: the change file must name its base exactly once (a base line), it has [llength $base_hashes]"
}
set base_def $::env(RESULTS_DIR)/5_0_eco_base.def
write_def $base_def
set base_hash [lindex [exec sha256sum $base_def] 0]
file delete $base_def
if {$base_hash ne [lindex $base_hashes 0]} {
  error "eco_metal: the change file was generated on base [lindex $base_hashes 0], but this base is $base_hash"
}
puts "eco_metal: base $base_hash as the change file names"

# spares that released changes took (eco/spares_used.txt: CHANGE SPARE a line)
set recorded [dict create]
if {[info exists ::env(GLC_ECO_USED)] && $::env(GLC_ECO_USED) ne ""} {
  if {![file exists $::env(GLC_ECO_USED)]} {
    error "eco_metal: the record of used spares $::env(GLC_ECO_USED) does not exist"
  }
  set handle [open $::env(GLC_ECO_USED)]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] != 2} {
      error "eco_metal: $::env(GLC_ECO_USED): not 'CHANGE SPARE': $line"
    }
    dict set recorded [lindex $words 1] [lindex $words 0]
  }
  close $handle
}
set change_name [expr {[info exists ::env(GLC_ECO_NAME)] ? $::env(GLC_ECO_NAME) : ""}]

# spares
# A spare is free when every input is on its module's tie net and no output
# has a net.
set spares {}
foreach statement $statements {
  lassign $statement number keyword name
  if {$keyword ne "spare"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco_metal: line $number: $name is not a spare cell of the block"
  }
  if {![regexp {^(spare_\d+)_} $name -> module]} {
    error "eco_metal: line $number: $name does not name its spare module"
  }
  set tie_cell [$block findInst ${module}_tie]
  set tie_net [expr {$tie_cell eq "NULL" ? "NULL" : [[$tie_cell findITerm L] getNet]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
      error "eco_metal: line $number: spare $name is in use, [[$iterm getMTerm] getName] is not on the net of ${module}_tie"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco_metal: line $number: spare $name is in use, [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
  if {$name in $spares} {
    error "eco_metal: line $number: spare $name is declared twice"
  }
  if {[dict exists $recorded $name] && [dict get $recorded $name] ne $change_name} {
    error "eco_metal: line $number: spare $name is recorded as used by the released change [dict get $recorded $name]"
  }
  lappend spares $name
}

# global router on the base's settings
# The spine obstructions are put back first, so that neither router takes a
# reserved track; the route step's own hook removes them after the route.
source [file join $scripts rules.tcl]
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.05
global_route -start_incremental

# new nets and pin moves
set created {}
set touched [dict create]
foreach statement $statements {
  lassign $statement number keyword name pin net_name from old_name
  if {$keyword eq "tie"} {
    continue
  }
  if {$keyword eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      error "eco_metal: line $number: net $name exists already"
    }
    odb::dbNet_create $block $name
    lappend created $name
    dict set touched $name 1
    continue
  }
  if {$keyword ne "connect"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal: line $number: no instance $name"
  }
  if {[string match spare_* $name] && $name ni $spares} {
    error "eco_metal: line $number: spare $name is not declared"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "eco_metal: line $number: $name has no signal pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    error "eco_metal: line $number: no signal net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old eq $net} {
    error "eco_metal: line $number: $name/$pin is on $net_name already"
  }
  if {$from eq "from" && ($old eq "NULL" || [$old getName] ne $old_name)} {
    error "eco_metal: line $number: $name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $old_name"
  }

  # dont_touch on spares and their tie nets is lifted for the move alone
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched $net_name 1
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco_metal: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# drivers and loads
proc glc_pin_counts {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  return [list $drivers $loads]
}
set failures {}
foreach name [dict keys $touched] {
  lassign [glc_pin_counts [$block findNet $name]] drivers loads
  if {$drivers != 1 && ($loads > 0 || $name in $created)} {
    lappend failures "$name has $drivers drivers and $loads loads"
  } elseif {$name in $created && $loads == 0} {
    lappend failures "$name, created by the change, has no load"
  }
}
if {[llength $failures] > 0} {
  error "eco_metal: [join $failures {; }]"
}

# spares taken: no input left on the tie net unless a tie line names it, and a
# spare flop stitched into a chain (SI and SE off the tie, and the SI pin of
# another scan flop moved to its QN by the change)
set ties {}
foreach statement $statements {
  lassign $statement number keyword name pin
  if {$keyword eq "tie"} {
    if {$name ni $spares} {
      error "eco_metal: line $number: tie names $name, which is not a declared spare"
    }
    lappend ties $name/$pin
  }
}
proc glc_spare_tie_net {block name} {
  regexp {^(spare_\d+)_} $name -> module
  return [[[$block findInst ${module}_tie] findITerm L] getNet]
}
foreach name $spares {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [glc_spare_tie_net $block $name]
  foreach pin {SI SE CLK} {
    if {[[$inst findITerm $pin] getNet] eq $tie_net} {
      error "eco_metal: spare flop $name has its $pin on the tie net: a flop taken into use joins a chain of its domain"
    }
  }
  set qn [[$inst findITerm QN] getNet]
  set next {}
  if {$qn ne "NULL"} {
    foreach iterm [$qn getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [[$iterm getInst] getName]
      }
    }
  }
  if {[llength $next] != 1} {
    error "eco_metal: spare flop $name drives [llength $next] SI pins, and a flop taken into use feeds the next flop of its chain"
  }
  puts "eco_metal: spare flop $name ahead of [lindex $next 0] in its chain"
}
foreach name $spares {
  set inst [$block findInst $name]
  set tie_net [glc_spare_tie_net $block $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    set on_tie [expr {[$iterm getNet] eq $tie_net}]
    if {$on_tie && "$name/$pin" ni $ties} {
      error "eco_metal: spare $name input $pin is left on the tie net and no tie line names it"
    }
    if {!$on_tie && "$name/$pin" in $ties} {
      error "eco_metal: spare $name input $pin is named by a tie line but connected"
    }
  }
}

# nets of pins that an earlier route found without access (eco_metal_route.sh)
set access {}
if {[info exists ::env(GLC_ECO_ACCESS)] && [file exists $::env(GLC_ECO_ACCESS)]} {
  set handle [open $::env(GLC_ECO_ACCESS)]
  foreach pin [split [string trim [read $handle]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_metal: pin $pin of the access list is not in the block"
    }
    set name [[$iterm getNet] getName]
    if {![dict exists $touched $name] && $name ni $access} {
      lappend access $name
    }
  }
  close $handle
}

# touched nets lose their wiring
# Every other net keeps its wiring as the base's route left it, the trunk
# nets their FIXED wiring.
set unwired 0
foreach name [concat [dict keys $touched] $access] {
  set net [$block findNet $name]
  if {[$net getWireType] eq "FIXED"} {
    error "eco_metal: $name is a trunk net with FIXED wiring, which a metal-only change must not move"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
global_route -end_incremental

set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "eco_metal: the global route left $name without guides"
  }
}
# fill out for the route
# The base was routed before it was filled, so the route runs on the unfilled
# block as the base's did, and the flow's fill step puts back the same fill.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
remove_fillers
puts "eco_metal: $fill fill cells taken out for the route"

set handle [open $::env(RESULTS_DIR)/5_1_eco_rerouted.txt w]
puts $handle [join [lsort [concat $names $access]] \n]
close $handle
puts "eco_metal: spares taken: [expr {[llength $spares] ? [join $spares {, }] : {none}}]"
puts "eco_metal: nets created: [expr {[llength $created] ? [join $created {, }] : {none}}]"
puts "eco_metal: [llength $names] nets touched: [join $names {, }]"
if {[llength $access] > 0} {
  puts "eco_metal: [llength $access] untouched nets unwired for pin access: [join $access {, }]"
}
puts "eco_metal: $unwired nets unwired for the route"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
