# Check of the threshold-swap rule of the repair after routing
# (flow/scripts/vt_swap.tcl), run by `make vt-swap-check`.
# Every RVT cell of the kit must have an LVT twin with the same size and pin
# shapes, and the rule must refuse two cells of one size whose pins differ and
# two cells of different sizes. Any other outcome fails.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/scripts/vt_swap.tcl
set lef $::env(FLOW_HOME)/platforms/asap7/lef
set db [ord::get_db]
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef

set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}
set failures {}
set pairs 0
dict for {name master} $masters {
  if {![string match *_ASAP7_75t_R $name]} {
    continue
  }
  set twin [regsub {_R$} $name _L]
  if {![dict exists $masters $twin]} {
    lappend failures "$name has no LVT twin"
    continue
  }
  if {![glc_same_layout $master [dict get $masters $twin]]} {
    lappend failures "$name and $twin differ in size or pins"
  }
  incr pairs
}
if {$pairs == 0} {
  lappend failures "no RVT cell read"
}

# bad inputs: another size, and the same size with other pins
set small [dict get $masters BUFx2_ASAP7_75t_R]
set large [dict get $masters BUFx4_ASAP7_75t_R]
if {[glc_same_layout $small $large]} {
  lappend failures "BUFx2 and BUFx4 taken as one layout"
}
set other ""
dict for {name master} $masters {
  if {[string match *_ASAP7_75t_R $name] && $master ne $small && [$master getWidth] == [$small getWidth] &&
      [glc_pin_shapes $master] ne [glc_pin_shapes $small]} {
    set other $master
    break
  }
}
if {$other eq ""} {
  lappend failures "no cell of BUFx2's size with other pins to test against"
} elseif {[glc_same_layout $small $other]} {
  lappend failures "BUFx2 and [$other getName] taken as one layout"
}

if {[llength $failures] > 0} {
  foreach line $failures {
    puts "vt-swap-check: FAIL $line"
  }
  exit 1
}
puts "vt-swap-check: pass, $pairs RVT cells with an LVT twin of the same layout; BUFx4 and [$other getName] refused against BUFx2"
