# Detailed placement

source [file join [file dirname [info script]] common.tcl]

open_checkpoint resize
set_dont_use $dont_use_place

# Keep a site free on each side of the tie cells, which break the n-well
# spacing rule when they abut some cells.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Lift the east keep-out, which has served global placement: the taps
# under it fail the row check while it stands, and the resizer has put
# repeaters inside it along the wires from the east column.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
# Let the read-channel fence keep the cells that placement and repair left
# inside it. They cannot leave, because the channel opens only through the
# macro gaps and its far ends, beyond the legalizer's reach.
foreach region [[ord::get_db_block] getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Repair buffers over the north row must reach the north band, up to 420 um.
detailed_placement -max_displacement {500 450}
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

write_checkpoint detail_place
write_def $flow_dir/detail_place.def
