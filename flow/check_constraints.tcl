# Constraint check of one mode on a checkpoint

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
open_checkpoint $::env(CHECKPOINT)
read_constraints [set sdc_$mode]
check_constraints $mode
