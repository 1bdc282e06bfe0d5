# Constraint check of one mode on a checkpoint

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
open_checkpoint $::env(CHECKPOINT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [set sdc_$mode]}]
read_constraints $sdc
if {$mode eq "func"} {
  check_scan_held
}
check_constraints $mode
