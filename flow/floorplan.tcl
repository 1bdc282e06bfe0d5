# Floorplan

source [file join [file dirname [info script]] common.tcl]

# read the netlist
read_physical
read_libraries
read_verilog $flow_dir/synth.v
link_design $design
read_constraints $sdc_func
check_constraints func

# ---------------------------------------------------------------------------
# outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# find the macros by master and instance name
set bank0 {}
set bank1 {}
set tag {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_2k && [regexp {u_buffer\.u_b([01])s([0-3])\.} $name -> bank slice]} {
    lappend bank$bank [list $slice $inst]
  } elseif {$master eq $sram_1k && [regexp {u_buffer\.u_tag\.} $name]} {
    set tag $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
if {[llength $bank0] != 4 || [llength $bank1] != 4 || $tag eq ""} {
  error "floorplan: expected four slices in each bank and one tag SRAM"
}
set bank0 [lmap pair [lsort -integer -index 0 $bank0] {lindex $pair 1}]
set bank1 [lmap pair [lsort -integer -index 0 $bank1] {lindex $pair 1}]

proc width_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc height_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set slice_width [width_of [lindex $bank0 0]]
set slice_height [height_of [lindex $bank0 0]]
set tag_width [width_of $tag]
set tag_height [height_of $tag]
set row_width [expr {4 * $slice_width + $tag_width + 4 * $macro_gap}]

# Keep room for the macro rows, their channels and the north band.
set site_width 0.46
set row_height 2.72
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set min_height [expr {$south_channel + $tag_height + $read_channel + $slice_height + $north_band_min}]
set min_width [expr {$row_width + 2 * 400.0}]
if {$core_height < $min_height || $core_width < $min_width} {
  error [format "floorplan: core %.2f x %.2f um is smaller than the macro rows need (%.0f x %.0f um)" \
    $core_width $core_height $min_width $min_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# ---------------------------------------------------------------------------
# macro rows

# Put each row's top edge just above a multiple of the row pitch, where
# the SRAM pins on that edge route cleanly.
proc row_top {above} {
  global row_pitch row_offset
  return [expr {ceil(($above - $row_offset) / $row_pitch) * $row_pitch + $row_offset}]
}

proc place_sram {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-28s %-4s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# The south row holds bank 0 upright (read data on top) with the tag SRAM at
# its east end, their top edges level. Its lowest edge leaves the south channel.
set south_top [row_top [expr {$margin_y + $south_channel + $tag_height}]]

# The north row holds bank 1 mirrored (read data at the bottom), across the
# read channel from bank 0.
set north_top [row_top [expr {$south_top + $read_channel + $slice_height}]]
set north_bottom [expr {$north_top - $slice_height}]
set north_band [expr {$margin_y + $core_height - $north_top}]
if {$north_band < $north_band_min} {
  error [format "floorplan: north band of %.1f um is under %.1f um" $north_band $north_band_min]
}

# Stand each macro's west edge half a routing tile past the tile grid. The
# side pins then fall in tiles that lie partly outside the macro on both
# edges (a slice is a whole number of tiles wide); a pin in a tile that the
# macro covers stops the global router (GRT-0228).
set tile_offset [expr {$row_pitch / 2.0}]
proc on_tile {x} {
  global row_pitch tile_offset
  return [expr {round(($x - $tile_offset) / $row_pitch) * $row_pitch + $tile_offset}]
}
set step [expr {ceil(($slice_width + $macro_gap) / $row_pitch) * $row_pitch}]

# Centre the four slice columns under the middle of the north edge, so that
# the middle gap of each row lies under the clock root, and stand each bank 1
# slice over its bank 0 partner. The tag SRAM follows bank 0 to the east.
set columns [expr {3 * $step + $slice_width}]
set x [on_tile [expr {($die_width - $columns) / 2.0}]]
if {$x + 4 * $step + $tag_width > $margin_x + $core_width} {
  error "floorplan: the tag SRAM does not fit east of bank 0"
}
foreach lower $bank0 upper $bank1 {
  place_sram $lower $x [expr {$south_top - $slice_height}] R0
  place_sram $upper $x $north_bottom MX
  set x [expr {$x + $step}]
}
place_sram $tag $x [expr {$south_top - $tag_height}] R0
puts [format "floorplan: south channel %.1f um, read channel %.1f um, north band %.1f um" \
  [expr {$south_top - $tag_height - $margin_y}] [expr {$north_bottom - $south_top}] $north_band]

# Keep the placer out of the gaps between macros, where the buses into the
# read channel run, and let the resizer use them for buffers.
foreach row [list $bank0 $bank1] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set west [[$left getBBox] xMax]
    set east [[$right getBBox] xMin]
    set bottom [[$left getBBox] yMin]
    set top [[$left getBBox] yMax]
    set blockage [odb::dbBlockage_create $block $west $bottom $east $top]
    $blockage setSoft
  }
}
set west [[[lindex $bank0 end] getBBox] xMax]
set east [[$tag getBBox] xMin]
set blockage [odb::dbBlockage_create $block $west [[$tag getBBox] yMin] $east [[$tag getBBox] yMax]]
$blockage setSoft

# Reserve the read channel for the read path: the SRAM read data, the bank
# multiplexers and the capture registers. Other logic placed there straddles
# the north row, and its wires cross the macros through the three gaps.
set read_path {}
set frontier {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
array set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists seen($name)] || [[$inst getMaster] isBlock]} {
        continue
      }
      set seen($name) 1
      lappend read_path $inst
      if {[string match "*__df*" [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
set region [odb::dbRegion_create $block read_channel]
odb::dbBox_create $region [[[lindex $bank0 0] getBBox] xMin] [expr {round($south_top * $dbu)}] \
  [[$tag getBBox] xMax] [expr {round($north_bottom * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region read_path]
foreach inst $read_path {
  $group addInst $inst
}
puts [format "floorplan: %d read-path cells fenced in the read channel" [llength $read_path]]

# ---------------------------------------------------------------------------
# rows and taps

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies

# ---------------------------------------------------------------------------
# report

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $tap_cell} {
    incr taps
  }
}
set handle [open $reports/floorplan.txt w]
puts $handle [format "die_width_um %.2f" $die_width]
puts $handle [format "die_height_um %.2f" $die_height]
puts $handle [format "core_area_um2 %.0f" $core_um2]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle "taps $taps"
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $placed_area / $core_um2}]]
puts $handle [format "south_channel_um %.2f" [expr {$south_top - $tag_height - $margin_y}]]
puts $handle [format "read_channel_um %.2f" [expr {$north_bottom - $south_top}]]
puts $handle [format "north_band_um %.2f" $north_band]
close $handle
puts [format "floorplan: %d taps, utilization %.2f%%" $taps [expr {100.0 * $placed_area / $core_um2}]]

write_checkpoint floorplan
write_def $flow_dir/floorplan.def
