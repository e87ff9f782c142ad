# Register arrivals are taken as sign-off takes them, midway between early and late, with macros left out.
# The insertion delay is specified with OCV, so it is judged on the late arrival, under the derates of the SDC.
# Port registers capture from an input port or launch to an output port. Case analysis decides which
# ports count, so a session that frees scan_en sees more of them than sign-off does.

proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock_path [$end target_clk_path]
    if {$clock_path ne "NULL" && [$end is_check]} {
      dict set found [get_full_name [$clock_path pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

# {clock {corner seconds}}: the late arrival of the active edge at a register clock pin
proc late_at_vertex {vertex edge} {
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  return $found
}

# {clock {register clock pin {corner seconds}}}: late arrivals, with the registers that the midway figures take
proc late_latencies {} {
  sta::worst_slack_cmd max
  set skip [::clock_arrival::macros]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [late_at_vertex $vertex $edge] {
      dict set found $clock $pin $corners
    }
  }
  return $found
}

# {clock {count min mean max port_skew port_register slew late}} at one corner, times in ps
proc insertion_figures {corner} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set late_arrivals [late_latencies]
  set at_ports [port_registers]
  set unit [expr {1e-12}]
  set figures {}
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict set times [get_full_name $pin] [expr {[dict get $corners $corner] / $unit}]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_skew 0.0
    set port_register ""
    dict for {name time} $times {
      if {[dict exists $at_ports $name] && abs($time - $mean) > $port_skew} {
        set port_skew [expr {abs($time - $mean)}]
        set port_register $name
      }
    }
    set slew 0.0
    foreach pin [dict keys $pins] {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max] / $unit, [$vertex slew fall max] / $unit)}]
    }
    set late [tcl::mathfunc::max {*}[lmap corners [dict values [dict get $late_arrivals $clock]] {
      expr {[dict get $corners $corner] / $unit}
    }]]
    dict set figures $clock [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values] $port_skew $port_register $slew $late]
  }
  return $figures
}

proc report_insertion {corner} {
  dict for {clock values} [insertion_figures $corner] {
    lassign $values count least mean most port_skew port_register slew late
    set period [expr {[get_property [get_clocks $clock] period]}]
    set bar [expr {max(0.05 * $period, 30.0)}]
    puts [format "insertion %s %s: %d registers, min %.1f mean %.1f max %.1f ps, skew %.1f ps, slew %.1f ps, late max %.1f ps" \
      $clock $corner $count $least $mean $most [expr {$most - $least}] $slew $late]
    puts [format "port skew %s %s: %.1f ps of %.1f allowed, at %s" $clock $corner $port_skew $bar $port_register]
  }
}

# leaf buffers far from the middle of their loads, in um
proc report_leaf_offsets {{limit 8.0} {count 5}} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set offset [ord::dbu_to_microns [expr {round(abs($dx - $cx) + abs($dy - $cy))}]]
    lappend rows [list $offset [$driver getName] [llength $xs] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
  }
  set far [lmap row $rows {if {[lindex $row 0] > $limit} {set row} else continue}]
  puts "leaf offsets: [llength $far] of [llength $rows] leaf buffers more than $limit um from the middle of their loads"
  foreach row [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {$count - 1}]] {
    lassign $row offset name loads x y
    puts [format "leaf offsets:   %.1f um %s (%d loads) at %.1f %.1f" $offset $name $loads $x $y]
  }
}

# With both corners loaded, clk_axi takes the slow latency up to the divider's gate at the fast corner too, so
# hold from clk_axi to clk reads better than it is. The repair session adds the difference to those paths.
proc allow_for_divider {{hold_uncertainty 8.0}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins divider.gate.icg/CLK] vertices] 0]
  set late {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    dict set late [lindex $key 1] $time
  }
  set margin [expr {([dict get $late slow] - [dict get $late fast]) / 1e-12}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] -from [get_clocks clk_axi] -to [get_clocks clk]
  puts [format "clocks: hold from clk_axi to clk repaired with %.1f ps more uncertainty" $margin]
}

# Hold repair in rounds with the kit's delay cells, which the platform's don't-use list bars. The resizer takes
# a hold buffer back whenever its driver's slew rises or the design's worst setup slack falls below the setup
# margin, which after setup repair sits at about zero. A scan link's driver is a flop output that also starts
# functional paths, so the repair stops with scan inputs left (RSZ-0064). What a round leaves at a scan input
# therefore gets a delay cell ahead of that pin alone, which no functional path passes.
#
# On a routed database the parasitics argument is empty, and the extracted parasitics read beforehand stay.
#
# Input paths are timed here from the SDC's reference register, which is clocked later than sign-off's at each
# corner (input_reference_offsets), so every input's minimum delay is lowered by the larger offset of its clock for
# the repair and set back to the SDC's value afterwards.
proc repair_hold {margin parasitics {rounds 4}} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set lowered [lower_input_hold_delays]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_timing -hold -hold_margin $margin
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    puts "clocks: hold round $round leaves [llength $ends] endpoints under $margin ps"
    if {![llength $ends]} {
      break
    }
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      if {[string range $name [string last / $name]+1 end] ne "SI"} {
        continue
      }
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_name hold_scan_$added -net_name hold_scan_net_$added
      incr added
    }
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
  }
  puts "clocks: $added delay cells ahead of scan inputs"
  set_dont_use $delay_cells
  restore_input_hold_delays $lowered
}

# The SDC's minimum input delays, which the hold repair lowers and restores. Each is 0; any other value stops the
# stage, since the restore sets 0.
proc sdc_input_min_delays {} {
  set file [open flow/func.sdc]
  set text [read $file]
  close $file
  foreach {line value} [regexp -all -inline -line {^set_input_delay .*-min (\S+) } $text] {
    if {$value != 0} {
      error "repair_hold: flow/func.sdc sets a minimum input delay of $value, and the restore after hold repair sets 0"
    }
  }
}

# {port clock reference offset ...}: each input with a referenced input delay, lowered by its clock's larger offset.
proc lower_input_hold_delays {} {
  sdc_input_min_delays
  set lowered {}
  set offsets {}
  dict for {pin keys} $::clock_arrival::referenced {
    foreach key [dict keys $keys] {
      set clock [sta::get_name [lindex [split $key ,] 0]]
      if {![dict exists $offsets $clock]} {
        set by_corner [input_reference_offsets $clock]
        dict set offsets $clock [tcl::mathfunc::max 0.0 {*}[dict values $by_corner]]
        puts [format "clocks: input hold repaired against %s's reference %.1f ps earlier (%s)" $clock \
          [dict get $offsets $clock] $by_corner]
      }
      set offset [dict get $offsets $clock]
      if {$offset > 0} {
        set reference [input_reference $clock]
        set port [get_ports [get_full_name $pin]]
        set_input_delay -clock $clock -reference_pin $reference -min [expr {-$offset}] $port
        lappend lowered $port $clock $reference
      }
    }
  }
  puts "clocks: [expr {[llength $lowered] / 3}] input minimum delays lowered for hold repair"
  return $lowered
}

proc restore_input_hold_delays {lowered} {
  foreach {port clock reference} $lowered {
    set_input_delay -clock $clock -reference_pin $reference -min 0 $port
  }
}

# the SDC's reference register of a clock, as at_mean_arrival chose it
proc input_reference {clock} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "input_reference: [llength $chosen] reference registers chosen for $clock, where one is expected"
  }
  return $::clock_arrival::chosen([lindex $chosen 0])
}

# Signal pins taken off their nets, so that a global route sees the clock nets alone: {iterm net ...}, for
# reconnecting in the same order.
proc hold_signal_pins {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend held $iterm $net
      $iterm disconnect
    }
  }
  return $held
}

# {corner ps}: how much later the SDC's reference register for input delays is clocked than the register that
# sign-off takes at that corner. at_mean_arrival picks the register nearest the mean at every loaded corner at
# once; sign-off loads one corner a run and so picks the register nearest that corner's mean. An input path's
# hold slack in sign-off is this session's less the offset (route-k: -2.2 ps at FF on a path that read as met).
proc input_reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set reference [input_reference $name]
  set ours [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]
  set offsets {}
  dict for {corner mean} $means {
    set nearest ""
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set time [dict get $rising $name $corner]
      if {$nearest eq "" || abs($time - $mean) < abs($nearest - $mean)} {
        set nearest $time
      }
    }
    dict set offsets $corner [expr {([dict get $ours $corner] - $nearest) / 1e-12}]
  }
  return $offsets
}
