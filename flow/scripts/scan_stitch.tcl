set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a register
# The CLK net is traced back through buffers, inverters and clock gates to the
# port that sources it.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc flop_output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan flops by domain
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}
foreach {clock flops} $domains {
  set domain_of_clock($clock) $flops
  foreach inst $flops {
    set ::glc_domain([$inst getName]) $clock
  }
}

# synchroniser first stages
# A flop whose D comes straight from a register of the other clock must not end
# a chain, so that shift data never leaves the block through a crossing.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [flop_output_driver $net]
  if {$driver eq "" || ![info exists ::glc_domain([$driver getName])]} {
    return 0
  }
  return [expr {$::glc_domain([$driver getName]) ne $::glc_domain([$inst getName])}]
}

# serpentine order
# Points are taken in bands of 10 um, west to east and back, so each chain cut
# from the sequence covers one compact region. A point is {x y item}.
proc serpentine {points} {
  set ordered [lsort -command {apply {{a b} {
    lassign $a ax ay
    lassign $b bx by
    set band_a [expr {int($ay) / 10000}]
    set band_b [expr {int($by) / 10000}]
    if {$band_a != $band_b} {
      return [expr {$band_a - $band_b}]
    }
    return [expr {$band_a % 2 ? ($bx > $ax) - ($bx < $ax) : ($ax > $bx) - ($ax < $bx)}]
  }}} $points]
  set items {}
  foreach point $ordered {
    lappend items [lindex $point 2]
  }
  return $items
}

# chain order
# Before the tree, flops follow placement alone. Once the tree is built, the
# flops of one leaf clock net stay together, so that a chain changes clock
# branch only between groups and hold repair on SI stays small.
proc chain_order {flops} {
  if {![info exists ::clock_tree_built]} {
    set points {}
    foreach inst $flops {
      lappend points [concat [$inst getLocation] [list $inst]]
    }
    return [serpentine $points]
  }
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    set member_points {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend member_points [list $x $y $inst]
    }
    set count [llength $members]
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [serpentine $member_points]]
  }
  return [concat {*}[serpentine $points]]
}

# chains: 16 in the core domain, one in the ring domain
set chains {}
set core_flops [chain_order $domain_of_clock(core_clk)]
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains $chain [lrange $core_flops $first $last]
}
lappend chains 16 [chain_order $domain_of_clock(ring_clk)]

# buffer on a port net
# The buffer whose given pin is on the net, when it is the net's only other
# connection, or "".
proc port_buffer {net pin} {
  if {$net eq "NULL"} {
    return ""
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others $iterm
  }
  if {[llength $others] != 1} {
    return ""
  }
  set iterm [lindex $others 0]
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
    return $inst
  }
  return ""
}

# stitching
set tie_net [$block findNet scan_si_tie]
set lengths {}
foreach {chain flops} $chains {
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain is empty"
  }
  for {set index [expr {[llength $flops] - 1}]} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != [llength $flops] - 1} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $input_net
  }

  # port buffers stay
  # Once placement has buffered the scan ports, a second stitch keeps those
  # buffers and rewires behind them, so that no port is reconnected and no
  # port buffer is left without a load.
  set input_buffer [port_buffer $input_net A]
  if {$input_buffer ne ""} {
    set input_net [[$input_buffer findITerm Y] getNet]
  }
  set previous $input_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set old_output [$scan_out getNet]
  set output_buffer [port_buffer $old_output Y]
  if {$output_buffer ne ""} {
    set buffer_input [$output_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    lappend lengths [llength $flops]
    continue
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_output ne "NULL" && [llength [$old_output getBTerms]] == 0} {
    foreach iterm [$old_output getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_output getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_output getITerms]] == 0} {
      odb::dbNet_destroy $old_output
    }
  }
  lappend lengths [llength $flops]
}

# buffers left without loads
# Repair may have buffered an old SI net, and such a buffer drives nothing once
# the chains are stitched again after the tree. Spare buffers stay.
set removed_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    set found 1
  }
}

# the interim tie is left without loads
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
global_connect
puts "scan_stitch: 17 chains of $lengths flops, $removed_buffers unloaded buffers removed"
