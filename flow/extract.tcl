# Extraction of a routed checkpoint

source [file join [file dirname [info script]] common.tcl]

# Extract in a session of its own. extract_parasitics drops the router's
# patches from the database in memory, so a session that writes the
# database must read the SPEF instead.
set stage $::env(CHECKPOINT)
set spef $flow_dir/$stage.spef
file delete -force $spef
open_checkpoint $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
if {![file exists $spef]} {
  error "flow: extraction of $stage wrote no SPEF"
}
puts "flow: wrote $spef"
