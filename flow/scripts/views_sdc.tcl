# constraints of one mode as the routed block resolves them
# Both sign-off corners are loaded, so that each port budget counts from the
# register nearest the mean clock arrival at both, as the SDC asks.
source [file join [file dirname [info script]] view_libraries.tcl]
set mode $::env(GLC_VIEW_MODE)
set_thread_count 2

define_corners slow fast
glc_read_libraries SS slow
glc_read_libraries FF fast
read_db $::env(GLC_VIEW_DB)
glc_read_parasitics $::env(GLC_VIEW_SPEF) slow
glc_read_parasitics $::env(GLC_VIEW_SPEF) fast

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(GLC_ROOT)/constraints/glc.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(GLC_VIEWS)/glc_$mode.sdc
