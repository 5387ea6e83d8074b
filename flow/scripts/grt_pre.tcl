source [file join [file dirname [info script]] rules.tcl]

# trunk on M6 and M7
# Non-leaf clock nets take the clock range, and leaf nets the signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
