# Scan stitch and spares

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ../common/spares.tcl]
