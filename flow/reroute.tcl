# Incremental route after a repair on the routed wires

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
open_checkpoint ${stage}_placed
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set block [ord::get_db_block]

# Strip the wires of the nets of the given cells and of every net with
# li1 or met1 wires or vias over one of them or within half a micrometre.
# The route guides on those layers find the nets to look at.
proc strip_around {cells} {
  global block
  set bin 20000
  set margin 500
  set bins {}
  set nets {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set near {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {li1 met1}} {
        continue
      }
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          if {[dict exists $bins $x,$y]} {
            foreach inst [dict get $bins $x,$y] {
              dict set near [$inst getName] $inst
            }
          }
        }
      }
    }
    if {[dict size $near] == 0} {
      continue
    }
    set over 0
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    while {!$over && [$shapes getNextPath $path]} {
      while {!$over && [$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$path_shape cget -layer] getName] ni {li1 met1}} {
          continue
        }
        dict for {name inst} $near {
          set cell [$inst getBBox]
          if {[$shape xMin] < [$cell xMax] + $margin && [$shape xMax] > [$cell xMin] - $margin
              && [$shape yMin] < [$cell yMax] + $margin && [$shape yMax] > [$cell yMin] - $margin} {
            set over 1
            break
          }
        }
      }
    }
    if {$over} {
      dict set nets [$net getName] $net
    }
  }
  set stripped 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  return $stripped
}

# Skip the route when the repair left every net routed.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "flow: $unrouted nets to route"

# Strip the nets on and over the cells whose asynchronous set or reset
# pins the route must reach. Incremental routes stopped on such pins
# without access point (DRT-1231, runs/route-s11.rst); the cause is not
# known, since pin_access on the routed database found a point on each.
if {$unrouted > 0 && (![info exists ::env(ATTEMPT)] || $::env(ATTEMPT) == 1)} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
      }
    }
  }
  set stripped [strip_around $cells]
  puts "flow: [dict size $cells] cells with set or reset pins to reach, $stripped nets on and over them stripped"
}

# Where the router still stops on a pin without access point, strip the
# nets on and over that cell, keep the database and leave with status 3, so
# that the next attempt starts in a new session. A second route in the
# same session laid every net again over the wires of the first attempt
# (runs/route-s11.rst).
set failed 0
if {$unrouted > 0} {
  utl::teeFileBegin $reports/${stage}_route.log
  set failed [catch {detailed_route \
    -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]
  utl::teeFileEnd
}
if {$failed} {
  set handle [open $reports/${stage}_route.log]
  set route_log [read $handle]
  close $handle
  set cells {}
  foreach {match inst_name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "flow: no instance $inst_name, which the router found without access point"
    }
    dict set cells [$inst getName] $inst
  }
  if {[dict size $cells] == 0} {
    error $message
  }
  set stripped [strip_around $cells]
  write_checkpoint ${stage}_placed
  puts "flow: route stopped at [join [dict keys $cells] {, }] without access point, $stripped nets on and over it stripped"
  exit 3
}

filler_placement [concat $decap_cells $filler_cells]
connect_supplies
check_supplies
set violations [check_antennas -report_file $reports/${stage}_antennas.txt]
puts "flow: $violations antenna violations after the route"
report_design_area
write_checkpoint $stage
