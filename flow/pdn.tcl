# Power grid

source [file join [file dirname [info script]] common.tcl]

open_checkpoint pins
set block [ord::get_db_block]
connect_supplies

# Rails on met1 follow the rows; met4 straps run north-south and met5
# straps east-west, crossing the macros and landing on their met4 rings.
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 \
  -offset [expr {$strap_pitch_met4 / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 \
  -offset [expr {$strap_pitch_met5 / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs take their supplies from their met4 rings only.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains Core
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed the grid at the south edge (pad ring) and the north edge (chip grid)
# only: a pin at each end of every met4 strap that reaches them.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set length [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      foreach {edge low high} [list south [$die yMin] [expr {[$die yMin] + $length}] \
                                    north [expr {[$die yMax] - $length}] [$die yMax]] {
        if {($edge eq "south" && [$box yMin] == [$die yMin]) ||
            ($edge eq "north" && [$box yMax] == [$die yMax])} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met4 [$box xMin] $low [$box xMax] $high
          $bpin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  puts "pdn: $name fed at $feeds points on the south and north edges"
  if {$feeds == 0} {
    error "pdn: $name has no feed point"
  }
}

# Every SRAM supply must land on the grid: count the vias over each macro.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach name {VPWR VGND} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax] &&
            [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "pdn: [$inst getName] has no $name via"
    }
    puts "pdn: [$inst getName] $name on $vias vias"
  }
}

check_supplies
foreach name {VPWR VGND} {
  check_power_grid -net $name -floorplanning -error_file $reports/power_grid_$name.rpt
}

write_checkpoint pdn
