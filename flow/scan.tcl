# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

open_checkpoint floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Every flop takes its scan twin, with the shift enable on SCE. SCD takes
# the flop's own Q until the chains are stitched after global placement,
# which only has to move the SCD connections.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: the scan_en port drives no net"
}

set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} $master -> base drive]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_$drive]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }

  # note the connections, then rebuild the instance under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$inst findITerm SCD] connect [dict get $nets Q]
  } else {
    [$inst findITerm SCD] connect [dict get $nets Q_N]
  }
  dict incr by_master [$twin getName]
  incr swapped
}
connect_supplies

# count what is left
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
    incr plain
    puts "scan: [$inst getName] ($master) has no scan twin"
  }
}
set handle [open $reports/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "plain_flops $plain"
dict for {master count} $by_master {
  puts $handle "$master $count"
}
close $handle
puts "scan: $swapped flops replaced, $plain plain flops left"
if {$plain > 0} {
  error "scan: plain flops remain"
}

write_checkpoint scan
