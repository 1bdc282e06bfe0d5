# Shared steps of the OpenROAD stages

source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports
set_thread_count $threads

# Read the slow and fast corners, or those that CORNERS names. The SRAMs
# have only a typical view, which serves both.
proc read_libraries {} {
  global lib_ss lib_ff macro_libs
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [set lib_$corner]
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc open_checkpoint {name} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$name.odb
}

proc write_checkpoint {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "flow: wrote $flow_dir/$name.odb"
}

# Read the constraints with every warning made an error, so that a
# pattern which matches nothing stops the flow.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    utl::error STA $id "constraints: $message"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error "flow: $sdc: $message"
  }
  puts "flow: read $sdc"
}

# Estimate wire parasitics with per-layer RC for sky130hd (the values
# that OpenROAD-flow-scripts uses for this kit).
proc set_wire_parasitics {} {
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  set_layer_rc -via via3 -resistance 0.376635e-3
  set_layer_rc -via via4 -resistance 0.00580e-3
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# Connect every supply pin, including those of cells added since the last call.
proc connect_supplies {} {
  add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
  add_global_connection -net VPWR -pin_pattern {^VPB$}
  add_global_connection -net VPWR -pin_pattern {^vccd1$}
  add_global_connection -net VGND -pin_pattern {^VGND$} -ground
  add_global_connection -net VGND -pin_pattern {^VNB$}
  add_global_connection -net VGND -pin_pattern {^vssd1$}
  global_connect
}

# Fail unless every scan flop's SCE is held low, which the functional mode's
# false path to SCD rests on.
proc check_scan_held {} {
  set flops 0
  set free 0
  foreach pin [get_pins -hierarchical */SCE] {
    incr flops
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0"} {
      incr free
      if {$free <= 20} {
        puts "flow: [get_full_name $pin] is $value, not held low"
      }
    }
  }
  if {$flops == 0} {
    error "flow: no scan enable pin found"
  }
  if {$free > 0} {
    error "flow: $free of $flops scan enable pins are not held low"
  }
  puts "flow: all $flops scan enable pins held low"
}

# Fail on any supply pin left off its net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 0} {
    error "flow: $open supply pins unconnected"
  }
  puts "flow: every supply pin is connected"
}

# Fail on unconstrained endpoints and other setup faults.
proc check_constraints {mode} {
  global reports
  set path $reports/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks > $path
  set handle [open $path]
  set result [string trim [read $handle]]
  close $handle
  if {$result ne ""} {
    puts $result
    error "flow: check_setup in $mode is not clean, see $path"
  }
  puts "flow: check_setup in $mode clean"
}

# Fail on a macro outside the core, off the manufacturing grid, or
# overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "flow: macro $name is not placed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "flow: macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "flow: macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "flow: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "flow: $faults macro placement faults"
  }
  puts "flow: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Count the signal nets whose global route runs over a macro past its two
# outer routing tiles, where pin access ends. The SRAMs leave no tracks on
# met1 to met4, so such a route is overflow, and the detailed router left
# it as shorts into the bit cells (runs/route-s8.rst).
proc report_macro_crossings {} {
  global row_pitch
  set block [ord::get_db_block]
  set margin [expr {round(2 * $row_pitch * [$block getDbUnitsPerMicron])}]

  # shrink each macro by the margin
  set inners {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend inners [$inst getName] [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                                           [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }

  # nets with a guide inside a macro
  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach {name inner} $inners {
        lassign $inner x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          dict set crossings $name [$net getName] 1
        }
      }
    }
  }

  # nets of each macro
  set total 0
  dict for {name nets} $crossings {
    set names [dict keys $nets]
    incr total [llength $names]
    puts "flow: [llength $names] nets routed across $name: [lrange $names 0 9]"
  }
  puts "flow: $total nets routed across the macros"
  return $total
}

# Split a list of {pin x y} into groups of at most limit loads, cutting the
# longer side of their spread at the median.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

# ---------------------------------------------------------------------------
# clock cells

set delay_count 0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new clock cell with its centre at x y and give it a net of its own.
proc add_clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "flow: [$inst getName] has no input"
}

# Put a chain of clock delay cells named prefix_N in front of a clock input
# pin, chosen from their delay at the slow corner, for about delay ns.
proc delay_pin {input delay prefix} {
  global clock_delays
  lassign [centre [$input getInst]] x y
  foreach {master step} $clock_delays {
    while {$delay >= $step} {
      set cell [add_clock_cell $master ${prefix}_[incr ::delay_count] $x $y]
      set parent [$input getNet]
      $input disconnect
      $input connect [[$cell findITerm X] getNet]
      [input_pin $cell] connect $parent
      set input [input_pin $cell]
      set delay [expr {$delay - $step}]
    }
  }
}
