# Supply metal on the routed database: the macro grids' M5 stripes joined across the rows between stacked macros.
#
# Each macro grid (flow/grid.tcl) puts M5 stripes 1.08 um apart over its macro, and pdngen ends them about
# 2 um inside the macro's top and bottom edges. Stacked macros of one column therefore have stripes that stop
# a few microns short of each other, and the column's supply current climbs to the M6 straps within each macro
# and then spreads along the straps alone. Where the M5 of a gap is free, this stage joins each stripe to the
# next one of its net above it with a piece of the same width, and puts the grid's M5 to M6 via on each strap of
# the net that crosses the piece. The column then has continuous M5 beside its M7 straps, which lowers the
# strap drop over the whole macro field, where the static drop is largest.
#
# The stage adds supply metal only, in room that no other shape uses: every cell and signal wire stays as
# routed. A piece keeps 80 nm from signal metal on M5 (the wide-metal spacing of a 0.12 um stripe is 72 nm),
# 300 nm from clock wires, so that the clock's arrivals keep their parasitics, 500 nm from the nets of paths
# within 30 ps of their setup limit at SS, and the grid's own 72 nm from the other supply net. (At 80 nm from
# every signal, the pieces added 0.16 fF to a 23 fF net of the worst path and took 0.37 ps of its slack.) Nor
# does a piece cross an M4 or M6 wire of those nets, or come within 200 nm of one seen from above. A gap
# with no room stays open and is listed. The parasitics are extracted again at the end and timing is reported.
#
# Pieces may cross clock wires on M4 and M6. Kept off the clock nets above the port registers and the guarded
# paths' registers as well, the stage placed 84 pieces on route-x's database, and the recomputed drop stayed
# at 5.48% on VDD and 5.40% on VSS. Crossing them, 143 pieces left every clock figure of sign-off in place
# to 0.01 ps, but the port register that sign-off takes as the reference for the input budgets, the one
# nearest their mean arrival, became another one whose late arrival is 1.5 ps later at SS, and the input path
# from iss_sta_valid to a clock gate's enable went from +0.4 to -1.2 ps. flow/eco_grid_swaps.tsv, applied
# after this stage, swaps a cell of that path, which only sign-off's choice of reference makes short.

set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
file mkdir $build/eco
open_stage final/lsu
set spef $build/final/lsu.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/final/lsu.odb]} {
  error "eco_grid: $spef is missing or older than the final database"
}
read_corners $spef
allow_for_divider

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "eco_grid: database units are [$block getDbUnitsPerMicron] a micron, the stage counts in nm"
}

# the widest gap joined, the clearances (nm) and the grid's M5 to M6 via
set widest_gap 10000
set signal_clearance 80
set clock_clearance 300
set guard_clearance 500
set crossing_clearance 200
set guard_slack 30.0
set supply_clearance 72
set via_name via5_6_120_288_1_2_58_322
set via [$block findVia $via_name]
if {$via eq "NULL"} {
  error "eco_grid: the grid has no via $via_name"
}
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m4 [$tech findLayer M4]

# --- M5 obstacles, indexed by 1 um column: {x0 y0 x1 y1 net clearance} ---
proc add_obstacle {x0 y0 x1 y1 net clear} {
  global obstacles
  for {set c [expr {$x0 / 1000}]} {$c <= $x1 / 1000} {incr c} {
    lappend obstacles($c) [list $x0 $y0 $x1 $y1 $net $clear]
  }
}
# the same for the M4 and M6 wires of guarded nets, which a piece may not cross
proc add_crossing {x0 y0 x1 y1 net clear} {
  global crossings
  for {set c [expr {$x0 / 1000}]} {$c <= $x1 / 1000} {incr c} {
    lappend crossings($c) [list $x0 $y0 $x1 $y1 $net $clear]
  }
}

# the M5 boxes of a via placed at x y
proc via_m5_boxes {via x y} {
  global m5
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m5} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# the nets of paths near their setup limit at SS, one path an endpoint
set guarded {}
set guarded_ends [find_timing_paths -path_delay max -corner [sta::find_scene slow] -slack_max $guard_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $guarded_ends {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set guarded [get_full_name $net] 1
    }
  }
}
set guarded_count [llength $guarded_ends]
puts [format "eco_grid: %d nets on the paths of %d endpoints within %.0f ps of their setup limit at SS" \
  [dict size $guarded] $guarded_count $guard_slack]

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set guard [dict exists $guarded [string map {\\ {}} $name]]
  if {$guard} {
    set clear $guard_clearance
  } elseif {[$net getSigType] eq "CLOCK"} {
    set clear $clock_clearance
  } else {
    set clear $signal_clearance
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set shape_via [$shape getTechVia]
        if {$shape_via eq "NULL"} {
          set shape_via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [via_m5_boxes $shape_via $x $y] {
          add_obstacle {*}$box $name $clear
          incr signal_boxes
        }
      } elseif {[$shape getTechLayer] eq $m5} {
        add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name $clear
        incr signal_boxes
      } elseif {$guard && ([$shape getTechLayer] eq $m4 || [$shape getTechLayer] eq $m6)} {
        add_crossing [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name $crossing_clearance
      }
    }
  }
}

# supply shapes: M5 boxes of both nets (stripes and via pads), the macro grids' stripes by net and x, the M6
# straps by net, and the M5 to M6 vias that stand already
set stripes {}
set straps {}
set strap_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set box_via [$box getTechVia]
        if {$box_via eq "NULL"} {
          set box_via [$box getBlockVia]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box_via getBottomLayer] eq $m5} {
          dict set strap_vias "$net_name $x $y" 1
        }
        # pdngen's vias are placed about their centre
        set bbox [$box_via getBBox]
        set dx [expr {$x - ([$bbox xMin] + [$bbox xMax]) / 2}]
        set dy [expr {$y - ([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach m5_box [via_m5_boxes $box_via $dx $dy] {
          add_obstacle {*}$m5_box $net_name $supply_clearance
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m5} {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name $supply_clearance
        if {[$box getDY] > [$box getDX]} {
          dict lappend stripes "$net_name [$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
        }
      } elseif {$layer eq $m6 && [$box getDX] > [$box getDY]} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# is the piece free? Shapes of its own net that it joins end on it, so only their overlap is allowed
proc piece_free {x0 y0 x1 y1 net_name} {
  global obstacles crossings
  for {set c [expr {($x0 - 400) / 1000}]} {$c <= ($x1 + 400) / 1000} {incr c} {
    if {![info exists crossings($c)]} {
      continue
    }
    foreach crossing $crossings($c) {
      lassign $crossing ox0 oy0 ox1 oy1 onet clear
      if {$x0 < $ox1 + $clear && $x1 > $ox0 - $clear && $y0 < $oy1 + $clear && $y1 > $oy0 - $clear} {
        return [list "$onet (crossing)" [expr {$ox0 / 1000.0}] [expr {$oy0 / 1000.0}]]
      }
    }
  }
  for {set c [expr {($x0 - 400) / 1000}]} {$c <= ($x1 + 400) / 1000} {incr c} {
    if {![info exists obstacles($c)]} {
      continue
    }
    foreach obstacle $obstacles($c) {
      lassign $obstacle ox0 oy0 ox1 oy1 onet clear
      if {$onet eq $net_name && $ox0 == $x0 && $ox1 == $x1} {
        # the stripe that the piece continues, or a pad on it
        continue
      }
      if {$onet eq $net_name && $ox0 >= $x0 && $ox1 <= $x1} {
        # a via pad of the net within the stripe's width
        continue
      }
      if {$x0 < $ox1 + $clear && $x1 > $ox0 - $clear && $y0 < $oy1 + $clear && $y1 > $oy0 - $clear} {
        return [list $onet [expr {$ox0 / 1000.0}] [expr {$oy0 / 1000.0}]]
      }
    }
  }
  return ""
}

# --- the gaps, and the pieces that join them ---
set pieces {}
set blocked {}
set new_vias {}
dict for {key spans} $stripes {
  lassign $key net_name x0 x1
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set below [lindex $spans [expr {$index - 1}]]
    set above [lindex $spans $index]
    set y0 [lindex $below 1]
    set y1 [lindex $above 0]
    if {$y1 <= $y0 || $y1 - $y0 > $widest_gap} {
      continue
    }
    set hit [piece_free $x0 $y0 $x1 $y1 $net_name]
    if {$hit ne ""} {
      lappend blocked [format "%s at x %.3f, y %.3f to %.3f: %s near %.3f %.3f" $net_name [expr {$x0 / 1000.0}] \
        [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}] {*}$hit]
      continue
    }
    lappend pieces [list $net_name $x0 $y0 $x1 $y1]
    add_obstacle $x0 $y0 $x1 $y1 $net_name $supply_clearance
    # a via on each strap of the net that crosses the piece, where its pad lies on the joined stripe
    set xc [expr {($x0 + $x1) / 2}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      set yc [expr {($sy0 + $sy1) / 2}]
      if {$sx0 > $x0 || $sx1 < $x1 || $yc < $y0 || $yc > $y1} {
        continue
      }
      if {$yc - 144 < [lindex $below 0] || $yc + 144 > [lindex $above 1]} {
        continue
      }
      if {![dict exists $strap_vias "$net_name $xc $yc"]} {
        lappend new_vias [list $net_name $xc $yc]
        dict set strap_vias "$net_name $xc $yc" 1
      }
    }
  }
}
puts [format "eco_grid: %d signal boxes on M5, %d macro-grid stripes, %d pieces, %d gaps without room, %d vias" \
  $signal_boxes [dict size $stripes] [llength $pieces] [llength $blocked] [llength $new_vias]]
foreach line $blocked {
  puts "eco_grid: no room for $line"
}

# --- the shapes, written as the grid's own ---
set wires {}
foreach net_name {VDD VSS} {
  dict set wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set file [open $build/eco/grid.tsv w]
puts $file "net\tx0_um\ty0_um\tx1_um\ty1_um"
set joined_um 0.0
foreach piece $pieces {
  lassign $piece net_name x0 y0 x1 y1
  odb::dbSBox_create [dict get $wires $net_name] $m5 $x0 $y0 $x1 $y1 STRIPE
  puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $net_name {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {$v / 1000.0}}]]
  set joined_um [expr {$joined_um + ($y1 - $y0) / 1000.0}]
}
close $file
foreach new_via $new_vias {
  lassign $new_via net_name xc yc
  odb::dbSBox_create [dict get $wires $net_name] $via $xc $yc STRIPE
}
puts [format "eco_grid: %.1f um of M5 added" $joined_um]

write_db $build/final/lsu.odb
write_def $build/final/lsu.def

# the routed result, extracted again with the new metal
extract_corners $build/final/lsu.spef
allow_for_divider
report_insertion slow
report_insertion fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
