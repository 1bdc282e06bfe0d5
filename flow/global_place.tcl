# Global placement

source [file join [file dirname [info script]] common.tcl]

open_checkpoint pdn
read_constraints $sdc_func
set_wire_parasitics
set_dont_use $dont_use_place
check_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every port that switches. The resizer skips inputs held by case
# analysis, so the scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach port {scan_mode scan_en} {
  set net [[[$block findBTerm $port] getNet] getName]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -net_name ${port}_buffered -buffer_name ${port}_buffer
}

# Place once for wire length alone, to learn where the loads of the widest
# nets sit. Placement is not driven by routing demand: on this design it
# inflated the cells by 44 to 227% and spread them over every free site,
# which doubled the wire length (runs/placed-spread.rst).
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding

# Give a wide net a tree of buffers, each at the centre of its own loads.
# The resizer rebuilds the Steiner tree of the whole net after each buffer
# it inserts, which takes hours on the scan enable and reset nets.
proc buffer_tree {net_name limit} {
  global dbu buffer_cell
  set level 0
  while 1 {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $loads] <= $limit} {
      return
    }
    incr level
    set index 0
    foreach group [split_loads $loads $limit] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
      set name ${net_name}_tree${level}_$index
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
    }
    puts "place: $net_name level $level, $index buffers"
  }
}

# find the wide nets that carry no clock
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $tree_fanout} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isBlock]} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend wide [$net getName]
  }
}
foreach name $wide {
  buffer_tree $name $tree_group
}

# Place again from the start, now for timing at the slow corner as well. The tree
# buffers keep their loads, and the placer moves them with those. Weigh
# nets by timing once, late: each reweighting repairs the whole design,
# which takes a quarter of an hour here.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow \
  -density $place_density -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement

connect_supplies
check_supplies
check_macros
check_constraints func

report_design_area
write_checkpoint global_place
write_def $flow_dir/global_place.def
