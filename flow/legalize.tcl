# Legalization

# Legalize with the tie cells padded, since they break the n-well spacing
# rule when they abut some cells. Cells that placement, the trees or repair
# left inside the read-channel fence join it, because they cannot leave: the
# channel opens only through the macro gaps and its far ends. A buffer over
# the north row may move up to 450 um to reach the north band.
proc legalize {} {
  global tie_cell
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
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
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement -max_displacement {500 450}
}
