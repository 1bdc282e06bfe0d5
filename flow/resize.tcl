# Design repair

source [file join [file dirname [info script]] common.tcl]

open_checkpoint stitch
read_constraints $sdc_func
set_wire_parasitics
set_dont_use $dont_use_place
estimate_parasitics -placement

# Fix slew, capacitance and fanout at the slow corner, and split the tie
# cells' fanout so that each load has its own. The repair skips nets that
# case analysis holds, so free the scan controls for it: they switch on
# the tester, and held they kept 5 to 7 ns of slew.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/LO]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_cell/HI]
connect_supplies

report_design_area
write_checkpoint resize
