# the platform's layer adjustment and the routing layers of signal and clock nets
proc routing_layers {} {
  source $::env(FASTROUTE_TCL)
}

# An incremental detailed route can stop with DRT-1231 on pins whose nets were not touched, once a moved or new
# cell stands beside them. Those nets lose their wires too and the route runs again. The error carries only its
# code, so the pins are read from the router's messages.
proc route_details {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {![string match *1231* $message] || ![dict size $nets] || $attempt > 3} {
      error $message
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "routed: DRT-1231 at $name, its wires removed, routing again"
    }
  }
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "routed: $count violations after detailed routing"
  return $count
}

# legalization after repair
# A repair buffer can land further from a free site than the default window of about 27 um reaches (DPL-0036
# on wire23112 in route-l's first try, with 35% slew margin), so such a cell may then move up to 200 um.
# Clock cells stay where the tree put them unless a repair resized them, so that the incremental global routes
# leave the clock nets as they are. In route-o a legalization round moved a leaf net's cells, and the next
# incremental route took that net's worst clock-pin slew from 50 to 102 ps. Routing the final placement again
# from scratch instead left the clock routes as they were but cost 420 ps of setup (route-q1).
proc legalize {} {
  set held [hold_clock_cells]
  if {[catch {detailed_placement} message]} {
    puts "routed: $message, legalizing again with a wider window"
    detailed_placement -max_displacement {200 200}
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# every cell on a clock net, with its master, as the tree left it
proc record_clock_cells {} {
  set ::clock_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set ::clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  puts "routed: [dict size $::clock_cells] cells on clock nets recorded"
}

proc hold_clock_cells {} {
  set block [ord::get_db_block]
  set held {}
  if {![info exists ::clock_cells]} {
    return $held
  }
  dict for {name master} $::clock_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

# extracted parasitics, read once for each corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corners $spef
}

proc read_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc fill_rows {} {
  set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  filler_placement $fillers
  global_connect
}

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# One round of edits on a routed database, by default a timing repair. Unchanged cells are locked while the new
# and resized ones are legalized, and only nets whose pins changed or moved lose their wires, so the router
# touches little else.
proc repair_routed {report {edits {repair_timing -setup -repair_tns 100; allow_for_divider; repair_timing -hold -hold_margin 5}}} {
  set block [ord::get_db_block]
  remove_fillers

  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [pins_of $net]
    }
  }

  global_route -start_incremental
  uplevel #0 $edits

  # only new, resized and moved cells move
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] \
      && [lrange [dict get $cells $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 3]
      if {[lrange [dict get $cells $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set changed $name 1
      }
    }
  }

  # wires of changed nets
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
      if {$touched || [dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "routed: [dict size $changed] cells new or changed, $rerouted nets to route again"

  global_route -end_incremental

  # The tree's non-default rules are taken off before an incremental detailed route. With them the router
  # judged the existing clock wires against double spacing to the rails and the cells' pins, and ended with
  # 1,643 spacing violations that it could not mend on nets it had not been asked to route (route-t's hold
  # repair). The wires stay as the first detailed route drew them, which met the default rules.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "routed: non-default rules taken off $cleared nets"
  set count [route_details $report]
  fill_rows
  return $count
}

# fill, decap and tap cells, which a netlist leaves out
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# clock nets whose global route runs far beyond their pins' box: the summed length of their guides against the
# half-perimeter of the pins, both in microns
proc report_clock_detours {{count 15}} {
  set block [ord::get_db_block]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set length [ord::dbu_to_microns $length]
    lappend rows [list [expr {$length / ($span + 5.0)}] $length $span [$net getName]]
  }
  puts "clock nets with the longest guides for their pins' half-perimeter (guide length / (half-perimeter + 5 um))"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row ratio length span name
    puts [format "  %5.1f %8.1f um of guides %7.1f um half-perimeter  %s" $ratio $length $span $name]
  }
}

# Global routing with the clock nets first. The global router rips up and detours whatever crosses a crowded
# edge, clock nets too: in one route a leaf net of 38 um half-perimeter got 265 um of guides, and the latest
# register moved from 372 to 445 ps. So the signal nets' instance pins are taken off while the clock nets are
# routed alone, and put back inside an incremental route, which routes the signal nets around the clock
# routes and leaves those as they are.
proc global_route_clock_first {report} {
  set clocks 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      incr clocks
    }
  }
  set held [hold_signal_pins]
  puts "routed: $clocks clock nets routed first, [expr {[llength $held] / 2}] signal pins held back"
  global_route -congestion_iterations 50 -verbose
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $report -verbose
}
