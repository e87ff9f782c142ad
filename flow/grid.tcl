source flow/load.tcl
open_stage floorplan/scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 and M7 straps close to their track shares (15% and 25%), since the drop is mostly along the straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.0 -offset 2.0 -extend_to_boundary
# VDD and VSS straps on M7 stand in pairs 72 nm apart, where a pair blocks fewer tracks than two single straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's default pitch stand closer than the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macro grids
# The tag copies' halo is short on their south side, so that the core's M5 stripes reach the VSS rail of the
# row beneath them, which a 2 um halo left fed only along M1 and M2.
# dense M5 over the macros lands on their M4 supply bars and carries their current up to the M6 straps
foreach {grid cells halo} {
  macros {fakeram_256x64 fakeram7_256x32} {2.0 2.0 2.0 2.0}
  tags fakeram7_64x256 {2.0 0.3 2.0 2.0}
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# supply pins at the strap ends
# The die stops at M7, so the chip grid can join the block only at its edges: where the M7 straps cross the
# north and south edges, and the M6 straps the east and west edges. Each strap's run through the die margin is
# a pin, and no other shape is, so the drop is judged from there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $port setSpecial
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m7} {
        set runs [list [$box xMin] [$box yMin] [$box xMax] [$core yMin] [$box xMin] [$core yMax] [$box xMax] [$box yMax]]
      } elseif {$layer eq $m6} {
        set runs [list [$box xMin] [$box yMin] [$core xMin] [$box yMax] [$core xMax] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        continue
      }
      foreach {x0 y0 x1 y1} $runs {
        if {$x1 > $x0 && $y1 > $y0} {
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
          $pin setPlacementStatus FIRM
          dict incr ends [$layer getName]
        }
      }
    }
  }
  if {![dict exists $ends M6] || ![dict exists $ends M7]} {
    error "no M6 or no M7 strap of $name reaches the die edge"
  }
  puts "$name: pins at strap ends, [dict get $ends M6] on M6 and [dict get $ends M7] on M7"
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -error_file $build/floorplan/grid_VDD.rpt
check_power_grid -net VSS -error_file $build/floorplan/grid_VSS.rpt

write_db $build/floorplan/grid.odb
