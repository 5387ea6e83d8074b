source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]

# trunk wire estimate
# The trunk routes on M6 and M7, so the tree is sized for their resistance and
# not for the platform's clock wire.
set_wire_rc -clock -layer M6

glc_detach_macro_clocks
