set scripts [file dirname [info script]]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts spares.tcl]
