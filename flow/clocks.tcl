# Register arrivals are taken as sign-off takes them, midway between early and late, with macros left out.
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

# {clock {count min mean max port_skew port_register slew}} at one corner, times in ps
proc insertion_figures {corner} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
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
    dict set figures $clock [list [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values] $port_skew $port_register $slew]
  }
  return $figures
}

proc report_insertion {corner} {
  dict for {clock values} [insertion_figures $corner] {
    lassign $values count least mean most port_skew port_register slew
    set period [expr {[get_property [get_clocks $clock] period]}]
    set bar [expr {max(0.05 * $period, 30.0)}]
    puts [format "insertion %s %s: %d registers, min %.1f mean %.1f max %.1f ps, skew %.1f ps, slew %.1f ps" \
      $clock $corner $count $least $mean $most [expr {$most - $least}] $slew]
    puts [format "port skew %s %s: %.1f ps of %.1f allowed, at %s" $clock $corner $port_skew $bar $port_register]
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
proc repair_hold {margin parasitics {rounds 4}} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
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
    estimate_parasitics -$parasitics
  }
  puts "clocks: $added delay cells ahead of scan inputs"
  set_dont_use $delay_cells
}

# {corner ps}: how much later the SDC's reference register for input delays is clocked than the register that
# sign-off takes at that corner. at_mean_arrival picks the register nearest the mean at every loaded corner at
# once; sign-off loads one corner a run and so picks the register nearest that corner's mean. An input path's
# hold slack in sign-off is this session's less the offset (route-k: -2.2 ps at FF on a path that read as met).
proc input_reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set reference ""
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set reference $::clock_arrival::chosen($key)
  }
  if {$reference eq ""} {
    error "input_reference_offsets: the SDC gave $name no reference register"
  }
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
