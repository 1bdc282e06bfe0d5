# Clock and area targets

source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER ss]
set database [setting DATABASE $flow_dir/final.odb]
set spef [setting SPEF ""]
set offsets_file [setting OFFSETS $root/flow/offsets.tcl]
set sdc [setting SDC [set sdc_$mode]]
set output [setting OUTPUT $reports/targets_${mode}_$corner.tsv]
puts "targets: $mode mode at $corner, $database"

# Load one corner only. With several corners in one session the latency
# reports mix the slow and fast trees.
read_liberty [dict get [list ss $lib_ss ff $lib_ff] $corner]
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database

# Note every transition limit on a clock path as the constraints set it.
set clock_slew_limits {}
rename ::set_max_transition ::targets_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_slew_limits [list [lindex $values 0] [lindex $values end]]
  }
  uplevel 1 [list ::targets_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"

  # Count the drivers that the SPEF leaves without parasitics.
  report_parasitic_annotation > $output.annotation
  set handle [open $output.annotation]
  set annotation [read $handle]
  close $handle
  file delete $output.annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "targets: unreadable parasitic annotation report"
  }
  puts "targets: $unannotated drivers without parasitics in the SPEF"
  append parasitics ", $unannotated drivers unannotated"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
puts "targets: wire parasitics $parasitics"

set rows [open $output.tmp w]
proc row {args} {
  puts $::rows [join $args "\t"]
}
row session $mode $corner $database
row parasitics $parasitics
if {$spef ne ""} {
  row unannotated $unannotated
}

# index register and SRAM clock pins
set register_pins [dict create]
set periods [dict create]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  dict set periods $clock_name [get_property $clock period]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
      dict set register_pins [get_full_name $pin] [list $clock_name $edge $pin]
    }
  }
}

# The SRAM views launch their outputs on the falling clock edge, so the
# timer lists the SRAM clock pins as falling-edge registers. Their address
# and data checks are on the rising edge, so take the rising arrival there.
dict for {name entry} $register_pins {
  set cell [get_cells -of_objects [lindex $entry 2]]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set register_pins $name [lreplace $entry 1 1 rise]
  }
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
puts "targets: [dict size $register_pins] register and SRAM clock pins"

# The clock arrival of a sink on its active edge, with the late derate.
# A falling-edge sink sees its edge half a period after the rising one.
proc arrival {name} {
  lassign [dict get $::register_pins $name] clock edge pin
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "targets: $name has no clock arrival"
  }
  if {$edge eq "fall"} {
    set time [expr {$time - [dict get $::periods $clock] / 2.0}]
  }
  return $time
}

set arrivals [dict create]
dict for {name entry} $register_pins {
  dict set arrivals $name [arrival $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Walk a clock network from the given nets down to the register and SRAM
# clock pins, through every cell whose output net carries a clock.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
proc clock_network {nets} {
  set sinks {}
  set pins {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $::register_pins $name]} {
          lappend sinks $name
          continue
        }
        foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          foreach out_net [get_nets -quiet -of_objects $out] {
            if {[dict exists $::clock_nets [sta::sta_to_db_net $out_net]]} {
              lappend next $out_net
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $sinks $pins]
}

# The net of a clock source. The timer gives no net for a port, so take
# it from the database.
proc source_net {source} {
  if {[sta::object_type $source] eq "Port" || [get_property $source is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    return [get_nets [[$bterm getNet] getName]]
  }
  return [get_nets -of_objects $source]
}

# ---------------------------------------------------------------------------
# core_clk insertion delay

# Find the core_clk mux on the port net, as the tree builder does.
set core_mux ""
foreach pin [get_pins -of_objects [source_net [get_ports core_clk]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other lib_pin_name] eq "S"} {
      set core_mux $cell
    }
  }
}
if {$core_mux eq ""} {
  error "targets: no clock mux on the core_clk port"
}
set core_out [get_pins -of_objects $core_mux -filter "direction == output"]
lassign [clock_network [get_nets -of_objects $core_out]] core_sinks
if {[llength $core_sinks] == 0} {
  error "targets: no register below [get_full_name $core_out]"
}

# Cross-check the walk against the timer's own core_clk registers.
if {$mode eq "func"} {
  set timed [lmap pin [all_registers -clock_pins -clock [get_clocks core_clk] -edge_triggered] {get_full_name $pin}]
  if {[lsort $timed] ne [lsort $core_sinks]} {
    error "targets: [llength $core_sinks] sinks below the core_clk mux, [llength $timed] registers on core_clk"
  }
}

set core_arrivals [lmap name $core_sinks {dict get $arrivals $name}]
set latest [lindex $core_sinks [lsearch -exact -real $core_arrivals [tcl::mathfunc::max {*}$core_arrivals]]]
row insertion [llength $core_sinks] [format %.3f [tcl::mathfunc::max {*}$core_arrivals]] \
  [format %.3f [mean $core_arrivals]] [format %.3f [tcl::mathfunc::min {*}$core_arrivals]] $latest
puts [format "targets: core_clk insertion %.3f ns latest, %.3f mean, %.3f earliest over %d sinks" \
  [tcl::mathfunc::max {*}$core_arrivals] [mean $core_arrivals] [tcl::mathfunc::min {*}$core_arrivals] \
  [llength $core_sinks]]

# ---------------------------------------------------------------------------
# offsets and skew

set clock_offsets {}
if {[file exists $offsets_file]} {
  source $offsets_file
  row offsets_file $offsets_file [llength $clock_offsets]
  puts "targets: [llength $clock_offsets] scheduled offsets in $offsets_file"
} else {
  row offsets_file none 0
  puts "targets: $offsets_file does not exist, so no register has a scheduled offset"
}

set offset_pins [dict create]
foreach entry $clock_offsets {
  lassign $entry pattern planned reason
  set matched 0
  foreach pin [get_pins -quiet $pattern] {
    set name [get_full_name $pin]
    if {[dict exists $register_pins $name]} {
      dict set offset_pins $name [list $pattern $planned $reason]
      incr matched
    }
  }
  if {$matched == 0} {
    error "targets: offset pattern $pattern matches no register or SRAM clock pin"
  }
}

# Measure the spread of each clock over its sinks without an offset.
set means [dict create]
dict for {clock period} $periods {
  set names {}
  dict for {name entry} $register_pins {
    if {[lindex $entry 0] eq $clock && ![dict exists $offset_pins $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    puts "targets: $clock has no register or SRAM clock pin"
    continue
  }
  set times [lmap name $names {dict get $arrivals $name}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  dict set means $clock [mean $times]
  row skew $clock [llength $names] [format %.3f [expr {$latest - $earliest}]] [format %.3f $latest] \
    [format %.3f $earliest] [format %.3f [mean $times]] \
    [lindex $names [lsearch -exact -real $times $latest]] [lindex $names [lsearch -exact -real $times $earliest]]
  puts [format "targets: %s skew %.3f ns, %.3f to %.3f over %d sinks" $clock [expr {$latest - $earliest}] \
    $earliest $latest [llength $names]]
}

# The worst path from or to a clock pin, as start, end and slack. Paths to
# a cell count only where that pin clocks their check, and the recovery and
# removal checks at asynchronous pins are left out.
proc worst_path {pin direction delay} {
  set worst ""
  set handle [lindex [dict get $::register_pins $pin] 2]
  if {$direction eq "from"} {
    set paths [find_timing_paths -path_delay $delay -from $handle -group_path_count 1]
  } else {
    set cell [get_cells -of_objects $handle]
    set paths [find_timing_paths -path_delay $delay -to $cell -group_path_count 1000 -endpoint_path_count 1]
  }
  foreach path $paths {
    if {[dict exists $::async_pins [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    if {$direction eq "to"} {
      set clock_pin [get_property $path endpoint_clock_pin]
      if {$clock_pin eq "NULL" || $clock_pin eq "" || [get_full_name $clock_pin] ne $pin} {
        continue
      }
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 2]} {
      set worst [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  if {$worst eq ""} {
    return [list - - -]
  }
  return [list {*}[lrange $worst 0 1] [format %.3f [lindex $worst 2]]]
}

dict for {name entry} $offset_pins {
  lassign $entry pattern planned reason
  lassign [dict get $register_pins $name] clock edge pin
  set measured [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
  row offset $name $clock $planned [format %.3f $measured] {*}[worst_path $name to max] \
    {*}[worst_path $name from max] {*}[worst_path $name from min] $reason
  puts [format "targets: offset %s planned %s ns, measured %.3f ns" $name $planned $measured]
}

# ---------------------------------------------------------------------------
# SRAM clock against its capture registers

# Find the capture registers of each SRAM, the first registers reached from
# its dout1 pins through combinational cells. This is the read_path group
# of the floorplan, which walks forward from the macro outputs the same way.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] $cell
}
proc capture_registers {macro} {
  set nets {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {[string match dout1* [get_property $pin lib_pin_name]]} {
      lappend nets {*}[get_nets -quiet -of_objects $pin]
    }
  }
  set registers {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          continue
        }
        if {[dict exists $::register_cells $name]} {
          lappend registers $cell
          continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $registers
}

set block [ord::get_db_block]
set captures [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set registers [capture_registers $macro]
  if {[llength $registers] == 0} {
    error "targets: no register takes the read data of [get_full_name $macro]"
  }
  dict set captures [get_full_name $macro] $registers
}

# Compare the walk with the read_path group of the floorplan. Legalization
# adds every cell placed inside the fence to the group, so the group may
# hold other registers too.
set group [$block findGroup read_path]
set capture_cells [dict create]
foreach cell [concat {*}[dict values $captures]] {
  dict set capture_cells [get_full_name $cell] $cell
}
set walked [lsort [dict keys $capture_cells]]
if {$group eq "NULL"} {
  set outside [llength $walked]
} else {
  set grouped [dict create]
  foreach inst [$group getInsts] {
    dict set grouped [string map {\\ {}} [$inst getName]] 1
  }
  set outside [llength [lmap name $walked {expr {[dict exists $grouped $name] ? [continue] : $name}}]]
}
puts "targets: [llength $walked] capture registers below [dict size $captures] SRAMs, $outside of them outside the read_path group"

# The pins of a clock path from a sink back to its root, the sink first.
# A cell is crossed only on an input that carries a clock through an arc
# not disabled by a constant, so a clock mux is crossed on its selected
# input. An inverting arc would pair a rising sink with a falling root.
proc clock_path {pin} {
  set path [list $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $path
    }
    lappend path $driver
    set cell [get_cells -of_objects $driver]
    if {[dict exists $::register_cells [get_full_name $cell]]} {
      return $path
    }
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq "" || ![dict exists $::clock_nets [sta::sta_to_db_net $net]]} {
        continue
      }
      foreach edge [get_timing_edges -from $input -to $driver] {
        if {[$edge role] eq "combinational" && ![$edge is_disabled_constant]} {
          if {[$edge sense] ne "positive_unate"} {
            error "targets: [get_full_name $input] to [get_full_name $driver] is [$edge sense] on a clock path"
          }
          lappend inputs $input
        }
      }
    }
    if {[llength $inputs] != 1} {
      error "targets: [get_full_name $cell] passes the clock from [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
    lappend path $pin
  }
}

# The last pin that two clock paths share, or an empty string.
proc common_pin {first second} {
  set common ""
  foreach a [lreverse $first] b [lreverse $second] {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
      break
    }
    set common $a
  }
  return $common
}

proc finite {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "targets: [get_full_name $pin] has no $property"
  }
  return $time
}

# In shift the capture registers take scan data, which needs their scan
# enable held high.
if {$mode eq "shift"} {
  set held 0
  dict for {name cell} $capture_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "SCE" && [sta::pin_sim_logic_value $pin] eq "1"} {
        incr held
      }
    }
  }
  if {$held != [llength $walked]} {
    error "targets: [expr {[llength $walked] - $held}] of [llength $walked] capture registers can take SRAM read data in shift"
  }
  row sram_capture_shift [dict size $captures] $held
  puts "targets: all $held capture registers hold SCE high in shift and take scan data, not SRAM read data,\
    so the SRAM clock is checked against them in func only"
}

# Measure each capture register against every SRAM that feeds it. The
# macro may change dout1 soon after its rising clk1 edge, which its Liberty
# view does not show, and no dout1 hold time is characterized, so the lead
# must be at most zero. The common clock path is credited as in clock
# reconvergence pessimism removal.
if {$mode eq "func"} {
  puts "targets: SRAM capture lead is the late rising arrival at a capture register's clock pin less the early\
    rising arrival at clk1 of an SRAM feeding it, less the late-minus-early difference at the last pin their clock\
    paths share, at most 0 ns"
  dict for {macro registers} $captures {
    set clock_pin [get_pins $macro/clk1]
    lassign [dict get $register_pins [get_full_name $clock_pin]] sram_clock
    set early [finite $clock_pin arrival_min_rise]
    set sram_path [clock_path $clock_pin]
    set worst ""
    set worst_raw ""
    foreach register $registers {
      set register_pin ""
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[dict exists $register_pins [get_full_name $pin]]} {
          set register_pin $pin
        }
      }
      if {$register_pin eq ""} {
        error "targets: capture register [get_full_name $register] has no clock"
      }
      lassign [dict get $register_pins [get_full_name $register_pin]] clock edge
      if {$clock ne $sram_clock || $edge ne "rise"} {
        error "targets: capture register [get_full_name $register] takes the $edge edge of $clock,\
          and $macro/clk1 is on $sram_clock"
      }
      set late [finite $register_pin arrival_max_rise]
      set common [common_pin [clock_path $register_pin] $sram_path]
      if {$common eq ""} {
        set credit 0.0
        set common_name -
      } else {
        set credit [expr {[finite $common arrival_max_rise] - [finite $common arrival_min_rise]}]
        set common_name [get_full_name $common]
      }
      set raw [expr {$late - $early}]
      set lead [expr {$raw - $credit}]
      if {$worst eq "" || $lead > [lindex $worst 5]} {
        set worst [list [get_full_name $register] $late $raw $common_name $credit $lead]
      }
      if {$worst_raw eq "" || $raw > [lindex $worst_raw 1]} {
        set worst_raw [list [get_full_name $register] $raw]
      }
    }
    lassign $worst register late raw common_name credit lead
    lassign $worst_raw raw_register raw_lead
    row sram_capture $macro [llength $registers] $register [format %.3f $late] [format %.3f $early] \
      [format %.3f $raw] $common_name [format %.3f $credit] [format %.3f $lead] $raw_register [format %.3f $raw_lead]
    puts [format "targets: %s capture lead %.3f ns at %s after a %.3f ns credit to %s, %.3f ns at %s without, over %d registers" \
      $macro $lead $register $credit $common_name $raw_lead $raw_register [llength $registers]]
  }
}

# ---------------------------------------------------------------------------
# clock transition

if {[llength $clock_slew_limits] == 0} {
  row clock_slew none
  puts "targets: [file tail $sdc] sets no transition limit on clock paths, so clock slew is not judged"
}
foreach limit $clock_slew_limits {
  lassign $limit value objects
  foreach clock $objects {
    if {[sta::object_type $clock] ne "Clock"} {
      error "targets: clock path transition limit on [get_full_name $clock], which is not a clock"
    }
    set nets {}
    foreach source [get_property $clock sources] {
      lappend nets [source_net $source]
    }
    lassign [clock_network $nets] sinks pins
    set worst 0.0
    set worst_pin -
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    row clock_slew [get_full_name $clock] $value [format %.3f $worst] $worst_pin [llength $pins]
    puts [format "targets: %s clock transition %.3f ns at %s, limit %s" [get_full_name $clock] \
      $worst $worst_pin $value]
  }
}

# ---------------------------------------------------------------------------
# hold buffers and utilization

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *__tapvpwrvgnd_* $master_name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $master_name]
            || [string match *__decap_* $master_name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf4s)} $master_name] && ![string match clock_delay_* $name]} {
      incr delay_count
      set delay_area [expr {$delay_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
row hold $hold_count [format %.1f $hold_area] $delay_count [format %.1f $delay_area] [format %.1f $cell_area]
row utilization [format %.1f $cell_area] [format %.1f $macro_area] [format %.1f $tap_area] [format %.1f $core_area]
puts [format "targets: %d hold buffers of %.0f um2 and %d other delay cells of %.0f um2 in %.0f um2 of cells" \
  $hold_count $hold_area $delay_count $delay_area $cell_area]
puts [format "targets: utilization %.2f%% of a %.0f um2 core" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $core_area]

row end
close $rows
file rename -force $output.tmp $output
puts "targets: wrote $output"
