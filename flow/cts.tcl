source flow/load.tcl
source flow/clocks.tcl
open_stage place/placed
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]

# the clock is routed on M4 and above, and M5 is the layer the tree is estimated on
set_wire_rc -clock -layer M5

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found [concat $found [registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[string match BUF* $master]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# root gates beside the clock port
# Each unit gate and the divider's gate sit a few microns into the core from the clk pin, on the line
# towards the centre of their own registers. They drive a long wire out to their trees, which an ICGx1 does
# too slowly, so they are upsized to ICGx5, whose clock pin loads the root no more.
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$core xMin]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set reach [ord::microns_to_dbu 6.0]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match {clock_control.unit_gate*.gate.icg} [$inst getName]]} {
    lappend root_gates $inst
  }
}
lappend root_gates [$block findInst divider.gate.icg]
if {[llength $root_gates] != 9} {
  error "expected eight unit gates and the divider's gate, found [llength $root_gates]"
}
foreach gate $root_gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  lassign [centre $registers] centre_x centre_y
  set toward_x [expr {$centre_x - $root_x}]
  set toward_y [expr {$centre_y - $root_y}]
  set length [expr {hypot($toward_x, $toward_y)}]
  set x [expr {round($root_x + $reach * $toward_x / $length)}]
  set y [expr {round($root_y + $reach * $toward_y / $length)}]
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s with %d registers at %.2f %.2f" [$gate getName] [llength $registers] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A link gate's registers can stand in two places, such as route-x's request address registers 80 to 110 um
# west of the rest of their gate's. A tree that spans both took them four stages below the gate and 100 ps
# after the mean, so registers that form a second cluster more than 60 um away, of at least eight, get a copy
# of the gate at their own centre.
proc far_registers {gate} {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || [string match ICG* [$master getName]]
        || [string match BUF* [$master getName]]} {
      continue
    }
    lappend members $inst
  }
  if {[llength $members] < 16} {
    return {}
  }

  # two clusters, seeded by the west-most and east-most registers
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  set seeds [list [[lindex $sorted 0] getLocation] [[lindex $sorted end] getLocation]]
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups [list {} {}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set distances [lmap seed $seeds {expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $inst]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set seeds [lmap group $groups {centre $group}]
  }
  lassign $seeds first second
  set apart [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
  set sizes [lmap group $groups {llength $group}]
  if {$apart <= [ord::microns_to_dbu 60.0] || [tcl::mathfunc::min {*}$sizes] < 8} {
    return {}
  }
  return [lindex $groups [expr {[lindex $sizes 0] <= [lindex $sizes 1] ? 0 : 1}]]
}

# a copy of a gate, with the same enable and test inputs, driving the registers given
proc split_gate {gate registers} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_far]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set gated [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create $block [$gated getName]_far]
  $net setSigType [$gated getSigType]
  [$copy findITerm GCLK] connect $net
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm getNet] eq $gated} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  return $copy
}

# L2 link's gates on a branch of their own
# The gates of the L2 request and response registers stand on the east edge. Behind a region's tree they took
# their clock after four stages and a long leaf wire, so they get a line of strong buffers from the root
# cluster instead, at most 100 um apart, whose last buffer drives their clock pins alone. Each gate is moved
# to the centre of its registers first, where the tree builder would take it. The balance chains then pad the
# gates to the common target.
set port_net [[$block findBTerm clk] getNet]
set link_gates {}
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_gates} {
    continue
  }
  set registers [registers_below [[$gate findITerm GCLK] getNet]]
  set names [lmap register $registers {$register getName}]
  if {![llength $names] || [llength [lsearch -all -not -regexp $names {^l2_(request|response)\.}]]} {
    continue
  }
  set far [far_registers $gate]
  if {[llength $far]} {
    set copy [split_gate $gate $far]
    lassign [centre $far] x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend link_gates $copy
    puts [format "cts: %s copied as %s for %d registers at %.2f %.2f" [$gate getName] [$copy getName] \
      [llength $far] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
  }
  lassign [centre $registers] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  lappend link_gates $gate
}
if {![llength $link_gates]} {
  error "found no clock gate of the L2 link on the clock port's net"
}

lassign [centre $link_gates] x y
set end_x [expr {round($x)}]
set end_y [expr {round($y)}]
set toward_x [expr {$end_x - $root_x}]
set toward_y [expr {$end_y - $root_y}]
set length [expr {hypot($toward_x, $toward_y)}]
set start_x [expr {$root_x + $reach * $toward_x / $length}]
set start_y [expr {$root_y + $reach * $toward_y / $length}]
set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set segments [expr {int(ceil($distance / [ord::microns_to_dbu 100.0]))}]
set link_buffers {}
set link_net $port_net
for {set index 0} {$index < $segments} {incr index} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clock_link_$index]
  set net [odb::dbNet_create $block clock_link_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $link_net
  [$buffer findITerm Y] connect $net
  set x [expr {round($start_x + ($end_x - $start_x) * $index / $segments)}]
  set y [expr {round($start_y + ($end_y - $start_y) * $index / $segments)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend link_buffers $buffer
  set link_net $net
}
foreach gate $link_gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $link_net
  lassign [$gate getLocation] x y
  puts [format "cts: %s on the L2 link's branch at %.2f %.2f" [$gate getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
puts "cts: L2 link's branch of $segments buffers to [format {%.2f %.2f} [ord::dbu_to_microns $end_x] \
  [ord::dbu_to_microns $end_y]]"

# macros off the clock until the register tree exists
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# ungated registers in eight regions of the die, four columns by two rows, each behind a root buffer of its
# own beside the gates, so that no single tree spans the die and the clock port drives only the root cluster
set die [$block getDieArea]
set columns 4
set rows 2
set region_width [expr {([$die xMax] - [$die xMin]) / $columns + 1}]
set region_height [expr {([$die yMax] - [$die yMin]) / $rows + 1}]
set ungated_roots {}
set ungated_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set region "${column}_$row"
    set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clock_ungated_root_$region]
    set net [odb::dbNet_create $block clock_ungated_$region]
    $net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $net
    $root setLocation [expr {round($root_x + $reach)}] [expr {round($root_y)}]
    $root setPlacementStatus PLACED
    dict set ungated_roots $region $root
    dict set ungated_nets $region $net
  }
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst in $root_gates || $inst in [dict values $ungated_roots] ||
      $inst in $link_buffers} {
    continue
  }
  lassign [$inst getLocation] x y
  set region "[expr {($x - [$die xMin]) / $region_width}]_[expr {($y - [$die yMin]) / $region_height}]"
  $iterm disconnect
  $iterm connect [dict get $ungated_nets $region]
}

# the port drives one strong buffer, which drives the root cluster
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clock_port_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
$port_buffer setLocation $root_x [expr {round($root_y)}]
$port_buffer setPlacementStatus PLACED
detailed_placement

# a tree below every gate and below each ungated root, none on the root net itself
set tree_nets [lmap net [dict values $ungated_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# the tree builder moves a driver to the middle of its fanout unless it is fixed
set root_cells [concat [list $port_buffer] $root_gates [dict values $ungated_roots] $link_buffers $link_gates]
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 30 -repair_clock_nets -clk_nets [join $tree_nets]

# leaf buffers to the middle of their registers
# The builder leaves some leaf buffers at the edge of their cluster, 10 to 24 um from every register they drive,
# which gave the slowest clock pins of route-m.
set moved 0
foreach net [lsort -unique [lmap inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  [$inst findITerm Y] getNet
}]] {
  if {$net eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {ICG*} [[$inst getMaster] getName]]} {
      set sinks {}
      break
    }
    set inst
  }]
  if {![llength $sinks]} {
    continue
  }
  lassign [centre $sinks] x y
  lassign [$driver getLocation] x0 y0
  set x [expr {round($x - [[$driver getMaster] getWidth] / 2)}]
  set y [expr {round($y)}]
  if {abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu 2.0]} {
    $driver setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to the middle of their registers"

# macros onto the register tree
# Each macro takes its clock from a buffer of its own beside the nearest leaf buffer of the ungated tree, fed from
# the same net, so it is clocked with the registers rather than ahead of them.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set below [tree_leaves $output]
      if {[llength $below]} {
        set leaves [concat $leaves $below]
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set leaves {}
foreach net [dict values $ungated_nets] {
  set leaves [concat $leaves [tree_leaves $net]]
}
set index 0
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_macro_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# far sinks behind a buffer of their own
# The last level of a small tree reaches some registers over long wires. Sinks whose clock slew at SS exceeds
# the limit are taken off their net in squares of 10 um, and each square gets a buffer at its centre. Fed in
# parallel with their old driver instead, the new buffers loaded the upper nets and slowed whole branches.
# Placed beside the old driver, so that it drives the long wire, they left 107 ps of slew at the far sinks.
# The slew is read on the clock nets' global route. The placement estimate draws each leaf net straight, and in
# route-l it had no register clock pin over 52 ps at SS, where the routed block had 28 over 60: leaf nets whose
# sinks lie on both sides of a macro, which the route passes round. The clock nets routed alone on route-l's
# tree database read those same pins at 61 to 92 ps.
set slew_limit 50.0
set square [ord::microns_to_dbu 10.0]
set_propagated_clock [all_clocks]
set held [hold_signal_pins]
global_route -congestion_iterations 50
foreach {iterm net} $held {
  $iterm connect $net
}
estimate_parasitics -global_routing
set slow_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {max([$vertex slew rise max], [$vertex slew fall max]) / 1e-12 > $slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    dict lappend slow_sinks [list [$iterm getNet] [expr {int($x / $square)}] [expr {int($y / $square)}]] \
      [list $iterm $x $y]
  }
}
set split 0
dict for {key sinks} $slow_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clock_split_$split]
  set output [odb::dbNet_create $block clock_split_net_$split]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $key 0]
  [$buffer findITerm Y] connect $output
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "cts: [llength [concat {*}[dict values $slow_sinks]]] sinks over $slew_limit ps behind $split buffers"
detailed_placement

# each register clock pin's late arrival at SS on placement estimates, in ps
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {clock pins} [late_latencies] {
    dict for {pin corners} $pins {
      dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] / 1e-12}]
    }
  }
  return $arrivals
}

# The balance figures are late arrivals, which the SDC's derates put 5% after the midway ones, so the target
# and step are the midway 315 and 35 ps scaled. Chains stop at the specification's 350 ps, and the clock ECO
# takes the routed tree below it.
set balance_target 330.75
set balance_ceiling 350.0
set balance_step 36.75

# A lift hangs the gate's clock pin on its parent's net and takes a buffer stage from its enable. At a 345 ps
# threshold 54 gates moved in route-x's first tree, against seven in route-t, and the stage ended with its
# latest register at 430.5 ps late and setup at -273.6 ps, so gates are lifted only past the midway 340 ps
# scaled.
set lift_threshold 357.0

# late gates one level up
# An inferred gate hangs on a leaf net of the ungated tree and drives a tree of its own, so its registers arrive
# about a buffer stage after the ungated ones (route-s: the cache_state valid and dirty sets). A gate whose latest
# register lies past the threshold takes its clock from the net one level up instead. Its enable loses
# that time, which the timing repair below recovers.
set arrivals [register_arrivals]
set lifted 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $root_gates || $gate in $link_gates} {
    continue
  }
  set times [lmap register [registers_below [[$gate findITerm GCLK] getNet]] {
    set name [string map {\\ ""} [$register getName]/CLK]
    if {![dict exists $arrivals $name]} continue
    dict get $arrivals $name
  }]
  set clock_net [[$gate findITerm CLK] getNet]
  if {![llength $times] || [tcl::mathfunc::max {*}$times] <= $lift_threshold || [$clock_net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$clock_net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  if {![string match BUF* [[$driver getMaster] getName]] || $parent eq "NULL"} {
    continue
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $parent
  puts [format "cts: %s with %d registers up to %.1f ps, clock from %s" [$gate getName] [llength $times] \
    [tcl::mathfunc::max {*}$times] [$parent getName]]
  incr lifted
}
puts "cts: $lifted gates take their clock one level up"

# groups balanced to a common latency
# Each tree net's registers form a group, and a group that arrives early at SS gets a chain of buffers in front
# of its own tree, so that gated and ungated branches, and the registers behind a second gate, arrive together.
# Nothing is made faster, so the latest group sets the insertion delay, and the target sits near the middle of
# the spread to keep port registers close to the mean. A chain also stops short of taking the group's latest
# register past the ceiling, since a group's far sinks can arrive well after its mean. Chains are rounded
# down, and a later pass adds what the estimated step left short. The last buffer of a chain is a strong one
# where it drives registers, and a small one where it drives a gate's clock pin alone, since a chain ahead of
# a gate toggles while the gate is off.
proc tree_sinks {net registers} {
  set found {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $registers $name]} {
      lappend found $name
    } elseif {[string match ICG* $master]} {
      incr gates
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [tree_sinks [[$inst findITerm Y] getNet] $registers] below below_gates
      set found [concat $found $below]
      incr gates $below_gates
    }
  }
  return [list $found $gates]
}

# one chain ahead of the given loads, sized by the arrivals of the registers below them
proc pad_loads {loads times} {
  global balance_target balance_ceiling balance_step chain
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set room [expr {min($balance_target - $mean, $balance_ceiling - [tcl::mathfunc::max {*}$times])}]
  set count [expr {int($room / $balance_step)}]
  set last_cell [expr {[llength $loads] == 1 ? "BUFx2_ASAP7_75t_R" : "BUFx12_ASAP7_75t_SL"}]
  set pins [lmap iterm $loads {get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  set location [lmap value [[[lindex $loads 0] getInst] getLocation] {ord::dbu_to_microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    set driven [[[lindex $loads 0] getInst] findITerm [[[lindex $loads 0] getMTerm] getName]]
    set cell [expr {$index == $count - 1 ? $last_cell : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ ""} [[$driven getNet] getName]]] \
      -load_pins $pins -location $location -buffer_name clock_balance_$chain -net_name clock_balance_net_$chain
    incr chain
  }
  return [expr {max($count, 0)}]
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set balanced_nets [concat [dict values $ungated_nets] [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  [$inst findITerm GCLK] getNet
}]]
set chain 0
for {set pass 0} {$pass < 3} {incr pass} {
  set registers [register_arrivals]

  # a buffer that leads to both registers and gates is followed down to where the two part
  set added 0
  set nets $balanced_nets
  set parted {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    set times {}

    # a gate that leads only to registers is padded ahead of its clock pin, which also gives its enable the time
    # A gate whose registers spread over more than a step is balanced below it instead, one branch of its tree at a
    # time, since a few far registers would otherwise hold its whole group back at the ceiling.
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] && $driver ni $root_gates} {
      lassign [tree_sinks $net $registers] below gates
      if {!$gates && [llength $below]} {
        set below_times [lmap register $below {dict get $registers $register}]
        if {[spread $below_times] > $balance_step} {
          dict set parted $net 1
        } else {
          lappend loads [$driver findITerm CLK]
          set times $below_times
        }
      }
    }
    foreach iterm [expr {[llength $loads] ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $registers $name]} {
        lappend loads $iterm
        lappend times [dict get $registers $name]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set output [[$inst findITerm Y] getNet]
        lassign [tree_sinks $output $registers] below gates
        set below_times [lmap register $below {dict get $registers $register}]
        if {[llength $below] && $gates} {
          lappend nets $output
        } elseif {[llength $below] && [dict exists $parted $net] && [spread $below_times] > $balance_step} {
          dict set parted $output 1
          lappend nets $output
        } elseif {[llength $below] && [dict exists $parted $net]} {
          incr added [pad_loads [list $iterm] $below_times]
        } elseif {[llength $below]} {
          lappend loads $iterm
          set times [concat $times $below_times]
        }
      }
    }
    if {[llength $times]} {
      incr added [pad_loads $loads $times]
    }
  }
  puts "cts: balance pass $pass added $added buffers, [dict size $parted] nets balanced branch by branch"
  if {!$added} {
    break
  }
  detailed_placement
}

# chains regrouped by clock branch, now that the branches exist
source flow/chains.tcl
stitch_chains [by_clock_branch [scan_flops]]
detailed_placement

# constraints again, now that the tree is built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_insertion slow
report_insertion fast
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair on the tree
# Slew and load keep a fifth of their limits in hand here, since routed wires come out longer than estimated.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
allow_for_divider
repair_hold 10 placement
detailed_placement
check_placement -verbose

# reports at SS, hold also at FF
estimate_parasitics -placement
report_insertion slow
report_insertion fast
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/cts/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/cts/hold_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts/setup_paths.rpt
report_design_area
report_leaf_offsets

write_db $build/cts/cts.odb
