set scripts [file dirname [info script]]
source [file join $scripts rules.tcl]
source [file join $scripts clock_tree.tcl]

# trunk wire estimate
# The trunk routes on M6 and M7, so the tree is sized for their resistance and
# not for the platform's clock wire.
set_wire_rc -clock -layer M6

# core tree by script, ring tree by the tree builder
# The builder's clock root replaces the flow's search for roots, so it builds
# only the ring clock's tree.
glc_build_core_tree 8 20 12 24 8 12
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets ring_clk"
