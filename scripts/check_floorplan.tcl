source $::env(ORFS_VARS)
set build $::env(FLOW_BUILD)
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "utilization now %.2f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

# macros: found by master, legal, and placed as the floorplan says
set macros {}
dict set masters fakeram_256x64 16
dict set masters fakeram7_64x256 2
dict set masters fakeram7_256x32 2
dict for {master_name expected} $masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $expected} {
    fail "[llength $found] instances of $master_name, expected $expected"
  }
  dict set macros $master_name $found
}
set all_macros [concat {*}[dict values $macros]]
foreach inst $all_macros {
  set box [box_microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {$x0 < $core_left - 1e-3 || $y0 < $core_bottom - 1e-3 || $x1 > $core_right + 1e-3 || $y1 > $core_top + 1e-3} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $all_macros {
    if {$other ne $inst && [overlaps $box [box_microns [$other getBBox]]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-outs: no row and no cell within 2 um of a macro
set halo 2.0
set keepouts {}
foreach inst $all_macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set crossing 0
foreach row [$block getRows] {
  set box [box_microns [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr crossing
      break
    }
  }
}
if {$crossing} {
  fail "$crossing rows enter macro keep-outs"
}
# cells are held to the keep-outs once legalized, since global placement may still overlap them
set intruders 0
foreach inst [expr {$stage eq "placed" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
}

# data field: four columns of four in the east 55%, each half's columns facing across a 20 um channel
set columns {}
foreach inst [dict get $macros fakeram_256x64] {
  dict lappend columns [format %.3f [microns [lindex [$inst getLocation] 0]]] $inst
}
set column_lefts [lsort -real [dict keys $columns]]
if {[llength $column_lefts] != 4} {
  fail "data macros stand in [llength $column_lefts] columns, not 4"
} else {
  set field_left [lindex $column_lefts 0]
  if {$field_left < $core_left + 0.45 * $core_width - 1.0} {
    fail "data field starts at $field_left um, west of the east 55% of the core"
  }
  foreach left $column_lefts column {0 1 2 3} {
    set insts [dict get $columns $left]
    set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set halves {}
    foreach inst $insts {
      if {[$inst getOrient] ne $expected} {
        fail "[$inst getName] in column $column is [$inst getOrient], expected $expected"
      }
      if {![regexp {half_column\\?\[(\d+)\\?\]} [$inst getName] -> half]} {
        set half unknown
      }
      lappend halves $half
    }
    if {[llength $insts] != 4 || [lsort -unique $halves] ne [expr {$column / 2}]} {
      fail "column $column holds [llength $insts] macros of halves [lsort -unique $halves]"
    }

    # stacked macros apart by at least the wide-metal spacing of M4 (72 nm) less the lowest pin's height (48 nm)
    set boxes [lsort -real -index 1 [lmap inst $insts {box_microns [$inst getBBox]}]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set gap [expr {[lindex $boxes $index 1] - [lindex $boxes $index-1 3]}]
      if {$gap < 0.024 - 1e-4} {
        fail [format "data macros in column %d stand %.3f um apart, under 0.024 um" $column $gap]
      }
    }
  }
  set data_width [microns [[[lindex [dict get $macros fakeram_256x64] 0] getMaster] getWidth]]
  foreach {west east} {0 1 2 3} {
    set channel [expr {[lindex $column_lefts $east] - [lindex $column_lefts $west] - $data_width}]
    puts [format "channel between columns %d and %d: %.2f um" $west $east $channel]
    if {$channel < 18.0 || $channel > 22.0} {
      fail "channel between columns $west and $east is $channel um, not about 20"
    }
  }

  # tag copies side by side at the north edge, west of the field, the eastern one mirrored to face it
  set tags [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $macros fakeram7_64x256]]
  lassign $tags tag_west tag_east
  lassign [box_microns [$tag_west getBBox]] wx0 wy0 wx1 wy1
  lassign [box_microns [$tag_east getBBox]] ex0 ey0 ex1 ey1
  if {$core_top - $wy1 > 1.0 || $core_top - $ey1 > 1.0} {
    fail "tag copies are not at the north edge"
  }
  if {abs($ex0 - $wx1) > 0.1 || abs($ey0 - $wy0) > 0.1} {
    fail "tag copies are not side by side"
  }
  if {$ex1 > $field_left || $field_left - $ex1 > 25.0} {
    fail "tag copies are not against the north-west corner of the data field"
  }
  if {[$tag_west getOrient] ne "R0" || [$tag_east getOrient] ne "MY"} {
    fail "tag copies are [$tag_west getOrient] and [$tag_east getOrient], expected R0 and MY"
  }

  # predictor copies in the west region, near the issue registers on the west edge
  foreach inst [dict get $macros fakeram7_256x32] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $field_left || $x0 - $core_left > 40.0} {
      fail "[$inst getName] is not in the west region near the west edge"
    }
  }
}

# pins by edge, and the clock at the middle of the west edge
set sides {
  {^(iss|rob|wb|flush)_|^clk$|^rst_n$} west
  {^dtlb_} north
  {^l2_} east
  {^(axil|scan)_} south
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  lassign [box_microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set side [expr {$x0 <= $die_left + 1e-3 ? "west" : $x1 >= $die_right - 1e-3 ? "east" :
                  $y0 <= $die_bottom + 1e-3 ? "south" : $y1 >= $die_top - 1e-3 ? "north" : "inside"}]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "port $name is on the $side edge, expected $expected"
    }
  }
  if {$name eq "clk" && abs(($y0 + $y1) / 2 - ($die_top + $die_bottom) / 2) > 0.05 * ($die_top - $die_bottom)} {
    fail "clk is not at the middle of the west edge"
  }
}
if {$misplaced > 10} {
  fail "$misplaced ports on the wrong edge in all"
}

# scan: every flop a scan flop, on the specification's 12 balanced chains
set chains 12
source flow/chains.tcl
if {$scan_chains != $chains} {
  fail "the flow stitches $scan_chains scan chains, expected $chains"
}
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    dict set flops $inst 0
  } elseif {[string match DFF* $master_name]} {
    incr plain
  }
}
puts "scan flops [dict size $flops], plain flops $plain"
if {$plain} {
  fail "$plain flip-flops are not scan flops"
}
# loads of a net, looking through the buffers and inverters that repair may have put on a chain
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set lengths {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set ends_at_port 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [loads $net] {
      if {$load eq $end} {
        set ends_at_port 1
        continue
      }
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI" && [dict exists $flops [$load getInst]]} {
        set inst [$load getInst]
        if {[dict get $flops $inst]} {
          set broken 1
          break
        }
        dict set flops $inst 1
        incr length
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  if {!$ends_at_port} {
    set broken 1
  }
  lappend lengths $length
}
set unchained 0
dict for {inst seen} $flops {
  if {!$seen} {
    incr unchained
  }
}
if {$broken || $unchained} {
  fail "scan chains are broken or incomplete: lengths $lengths, $unchained flops on no chain"
} else {
  puts "scan chains: $lengths"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains are not balanced: $lengths"
  }
}

# routing layers: nothing of M8, M9, V7 or V8, no via above V6, and nothing routed above M7
set top [$tech findLayer M7]
foreach name {M8 M9 V7 V8} {
  if {[$tech findLayer $name] ne "NULL"} {
    fail "the technology holds $name"
  }
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      fail "via [$via getName] reaches [$layer getName]"
    }
  }
}
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer [[$rule getViaLayerRule $index] getLayer]
    if {[$layer getRoutingLevel] > 7} {
      fail "via rule [$rule getName] reaches [$layer getName]"
    }
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
