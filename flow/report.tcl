# Placed timing and congestion report

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
open_checkpoint $stage
read_constraints $sdc_func
set_wire_parasitics

# Route globally to judge congestion and to estimate wires.
source [file join [file dirname [info script]] routing.tcl]
# Stop after ten rounds of rip-up and reroute: the overflow left then is the
# figure judged, and each further round takes minutes at this size.
set routed [expr {![catch {global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $reports/congestion_$stage.rpt} message]}]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  puts "report: global route failed ($message), timing from placement estimates"
  estimate_parasitics -placement
}

# Write each routing tile's use of met1 to met4 together, in percent of
# their capacity there, and count the overflow of each layer.
proc write_congestion {} {
  global reports stage
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set dbu [$block getDbUnitsPerMicron]
  set layers [lmap name {met1 met2 met3 met4} {[ord::get_db_tech] findLayer $name}]
  set overflow [dict create]
  set handle [open $reports/congestion.csv w]
  puts $handle "x0,y0,x1,y1,usage_pct"
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set used 0.0
      set room 0.0
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        set used [expr {$used + $usage}]
        set room [expr {$room + $capacity}]
        if {$usage > $capacity} {
          set name [$layer getName]
          set before [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
          dict set overflow $name [expr {$before + $usage - $capacity}]
        }
      }
      puts $handle [format "%.2f,%.2f,%.2f,%.2f,%.1f" \
        [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
        [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}] \
        [expr {$room > 0 ? 100.0 * $used / $room : 0.0}]]
    }
  }
  close $handle
  set handle [open $reports/overflow_$stage.txt w]
  foreach layer $layers {
    set name [$layer getName]
    set count [expr {[dict exists $overflow $name] ? round([dict get $overflow $name]) : 0}]
    puts $handle "$name $count"
    puts "report: global route overflow on $name: $count"
  }
  close $handle
}
if {$routed} {
  write_congestion
}

# Sum the negative slack of one path group from its endpoint list.
proc group_slack {group delay scene} {
  global reports
  set path $reports/endpoints.tmp
  report_checks -path_delay $delay -scenes $scene -path_group [list $group] -format end \
    -group_path_count 1000000 -endpoint_path_count 1 > $path
  set worst ""
  set total 0.0
  set failing 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $handle
  file delete $path
  return [list $worst $total $failing]
}

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set summary [open $reports/timing_$stage.txt w]
puts $summary [format "%-14s %-6s %-5s %9s %10s %8s" group check scene wns_ns tns_ns failing]
foreach {delay check scene} {max setup ss min hold ss min hold ff} {
  foreach group $groups {
    lassign [group_slack $group $delay $scene] worst total failing
    if {$worst eq ""} {
      continue
    }
    set line [format "%-14s %-6s %-5s %9.3f %10.3f %8d" [string map {" " _} $group] $check $scene $worst $total $failing]
    puts $summary $line
    puts "report: $line"
  }
}
close $summary

# worst path of each group
foreach {delay scene} {max ss min ff} {
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/paths_${stage}_${delay}_$scene.txt
}
report_design_area
if {!$routed} {
  error "report: global route failed, so congestion is not judged"
}
