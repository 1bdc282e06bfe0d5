# Flow settings with the scan outputs moved to the south edge

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set pins_north [lsearch -all -inline -not -exact $pins_north {scan_out[*]}]
set pins_south {scan_out[*]}
