# threshold swaps that keep every wire
# An LVT and an RVT cell of one function must have the same size and the same
# pin shapes for a swap on the routed block to need no new route.

# pin shapes of a master, by pin name
proc glc_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# 1 when two masters have the same size and pin shapes
proc glc_same_layout {old new} {
  expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] &&
        [glc_pin_shapes $old] eq [glc_pin_shapes $new]}
}
