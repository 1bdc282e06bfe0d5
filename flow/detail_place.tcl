# Detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] legalize.tcl]

open_checkpoint resize
set_dont_use $dont_use_place

legalize
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

write_checkpoint detail_place
write_def $flow_dir/detail_place.def
