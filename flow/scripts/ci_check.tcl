source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GLC_CHECK_DB)
set failures {}

# constraints as written
# The project SDC is read again, not the flow's rewritten copy, so that a
# constraint matching nothing shows as an STA warning in this log. flow.mk
# fails the check on any STA-0xxx 'not found' line.
read_sdc $::env(SDC_FILE)

# unconstrained endpoints and other setup faults
# Inputs without an input delay are left out, because the asynchronous reset is
# bounded by set_max_delay alone.
# Unused spare flops have their clock pin on a tie cell, so their clock pins are
# the only unclocked ones allowed: a spare flop whose every input is on a tie
# cell and whose QN drives nothing. A spare flop in use, with any input off the
# tie or its QN driving a net, is held to a clock like any register. Every other
# line of the report is a fault (tests/cases/ci_check_bad.py shows both).
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup reports faults"
}
proc glc_unused_spare_flop {inst} {
  if {![regexp {^spare_\d+_dff$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}
set unclocked {}
set block [ord::get_db_block]
foreach pin [get_pins -hierarchical */CLK] {
  if {[llength [get_property $pin clocks]] == 0} {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 end-4]]
    if {$inst eq "NULL" || ![glc_unused_spare_flop $inst]} {
      lappend unclocked $name
    }
  }
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins without a clock, among them [lrange $unclocked 0 2]"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# Every supply pin must be on its net and every macro must have V4 cuts of
# both nets over it. check_power_grid needs every cell on a row, which global
# placement does not give, so the cells are legalised in memory first, as the
# detail-place step does it, and the database is not written.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend failures "supply $net_name has no grid or no pins"
    continue
  }
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach inst $macros {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict incr cuts [$inst getName]
        }
      }
    }
  }
  foreach inst $macros {
    if {![dict exists $cuts [$inst getName]]} {
      lappend failures "macro [$inst getName] has no $net_name connection"
    }
  }
}
source_step_tcl PRE DETAIL_PLACE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]} message]} {
  lappend failures "supply grids not checked, detailed_placement failed: $message"
} elseif {[catch {check_placement} message]} {
  lappend failures "supply grids not checked, the legalised copy fails check_placement: $message"
} else {
  foreach net_name {VDD VSS} {
    set report $::env(REPORTS_DIR)/[file rootname $::env(GLC_CHECK_DB)]_grid_$net_name.rpt
    file delete -force $report
    if {![catch {check_power_grid -net $net_name -error_file $report} result] && $result == 1} {
      continue
    }
    set shapes 0
    set pins 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [read $channel]
      close $channel
      set shapes [regexp -all {violation type: Unconnected shape} $violations]
      set pins [regexp -all {violation type: Unconnected instance} $violations]
    }
    if {$shapes + $pins > 0} {
      lappend failures "supply $net_name grid disconnected, $shapes shapes and $pins cell pins do not reach its pins ($report)"
    } else {
      lappend failures "supply $net_name grid not checked, check_power_grid stopped with $result"
    }
  }
}

foreach failure $failures {
  puts "ci_check: $failure"
}
puts "ci_check: [llength $macros] macros, [llength $failures] faults"
if {[llength $failures] > 0} {
  error "ci_check failed"
}
