# Detailed placement

source [file join [file dirname [info script]] common.tcl]

open_checkpoint resize
set_dont_use $dont_use_place

# Keep a site free on each side of the tie cells, which break the n-well
# spacing rule when they abut some cells.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

write_checkpoint detail_place
write_def $flow_dir/detail_place.def
