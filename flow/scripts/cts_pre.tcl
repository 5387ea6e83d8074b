set scripts [file dirname [info script]]
source [file join $scripts rules.tcl]
source [file join $scripts clock_tree.tcl]

# trunk wire estimate
# The trunk routes on M6 and M7, so the tree is sized for their resistance and
# not for the platform's clock wire.
set_wire_rc -clock -layer M6

# core tree by script, ring tree by the tree builder
# A clock gate drives at most 10 registers: in run r7 an ICGx4, the largest
# size of the ladder, reached 60.45 ps at its register pins at TT with 12
# registers spread over 24 um.
# The builder's clock root replaces the flow's search for roots, so it builds
# only the ring clock's tree.
glc_build_core_tree 8 20 10 24 8 12
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets ring_clk"
