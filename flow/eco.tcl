set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
open_stage final/lsu
routing_layers
file mkdir $build/eco

# Sign-off extracts the database that signoff/lsu.toml names, so its parasitics serve only the build that made
# that database, and only when they are newer than it. Otherwise they are extracted here.
set database $build/final/lsu.odb
set folder ""
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  set folder $::env(SIGNOFF_PARASITICS)
} elseif {$build eq "build/lsu"} {
  set folder build/signoff/lsu/parasitics
}
set spefs [expr {$folder eq "" ? {} : [lsort [glob -nocomplain $folder/*.spef]]}]
if {[llength $spefs] && [file mtime [lindex $spefs 0]] > [file mtime $database]} {
  # sign-off writes a flat layout's divider as '|', since a slash is part of a name there
  set spef [lindex $spefs 0]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_corners $spef
  sta::set_path_divider /
  puts "eco: parasitics from $spef"
} else {
  extract_corners $build/eco/lsu.spef
  puts "eco: parasitics extracted here"
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Hold on input paths is judged against sign-off's reference register at each corner (input_reference_offsets).
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set offsets [input_reference_offsets clk]
dict for {corner offset} $offsets {
  puts [format "eco: input reference at %s is %.1f ps after sign-off's" $corner $offset]
}
# {endpoints cells}: input paths under the offset at each corner, and the cells that drive along them. The path
# ends of one search are gone after the next, so each corner's cells are taken at once.
proc input_hold_paths {} {
  global inputs offsets
  set count 0
  set cells {}
  dict for {corner offset} $offsets {
    if {$offset <= 0} {
      continue
    }
    set ends [find_timing_paths -from $inputs -path_delay min -corner $corner -slack_max $offset \
      -group_path_count 10000 -endpoint_path_count 1]
    incr count [llength $ends]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal]} {
          dict set cells [[$iterm getInst] getName] 1
        }
      }
    }
  }
  return [list $count [dict keys $cells]]
}

# nothing to do on a database that meets timing, so a second run changes nothing
allow_for_divider
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [lindex [input_hold_paths] 0] == 0} {
  puts "eco: setup and hold met, database left as it is"
  close [open $build/eco/swaps.tsv w]
  exit
}

# setup: cells on violating paths swapped to their SLVT twin
# The twins share footprint and pins, so the routed wires stay as they are and only the GDS changes. repair_timing
# is not used here: inside an incremental route on this routed database it stopped with RSZ-0074, unable to build
# a net's tree from its global route.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}

# The clock network from both clock ports down to the clock pins, dummy loads included. Its cells stay as they
# are: in route-k a setup path's report also listed the launch clock's buffers, and swapping those moved the
# arrivals of whole branches and broke hold at 186 endpoints.
set kept {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $kept [$inst getName]] \
      || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set kept [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "eco: [dict size $kept] cells on the clock network kept"

# one cell to its SLVT twin, once, leaving the clock network and cells taken back alone; 1 when swapped
proc swap_to_slvt {inst} {
  global db swapped kept
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]] || [dict exists $kept [$inst getName]] \
    || ![regsub {_(L|R)$} $master {_SL} twin]} {
    return 0
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || ![$inst swapMaster $twin_master]} {
    return 0
  }
  dict set swapped [$inst getName] $master
  return 1
}

proc cells_on {ends} {
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $cells]
}

# A swap can also speed up a short path through the same cell. Swaps on paths that then miss hold are taken
# back and those cells kept out, and setup is repaired again without them.
for {set pass 1} {$pass <= 3} {incr pass} {
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    set count 0
    foreach inst [cells_on $ends] {
      incr count [swap_to_slvt $inst]
    }
    puts "eco: setup round $round, [llength $ends] endpoints, $count cells swapped to SLVT"
    report_worst_slack -max
    if {!$count} {
      break
    }
  }
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach inst [cells_on $ends] {
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      $inst swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
      dict set kept $name 1
      incr count
    }
  }
  puts "eco: hold pass $pass, [llength $ends] endpoints, $count swaps taken back"
  if {!$count} {
    break
  }
}
puts "eco: [dict size $swapped] cells swapped to SLVT"

# slew: the drivers of pins over their slew limit swapped to their SLVT twin, which drives harder
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set count 0
foreach line [split $text "\n"] {
  set name [lindex $line 0]
  if {$name eq "" || [catch {get_pins $name} pin] || ![llength $pin]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  incr count [swap_to_slvt [$driver getInst]]
}
puts "eco: $count drivers of pins over their slew limit swapped to SLVT"

# hold on input paths: the data cells of paths that sign-off's reference would fail are swapped to their RVT
# twin, which is slower on the same footprint, or back from SLVT where the setup rounds swapped them. Swaps that
# break setup are taken back and those cells kept.
set origins {}
for {set round 1} {$round <= 4} {incr round} {
  lassign [input_hold_paths] count names
  if {!$count} {
    break
  }
  set slowed {}
  set setup_before [expr {min(0.0, [sta::worst_slack_cmd max])}]
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $kept $name] || ![regsub {_(L|SL)$} $master {_R} twin]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
      dict set slowed $name $master
      if {![dict exists $origins $name]} {
        dict set origins $name [expr {[dict exists $swapped $name] ? [dict get $swapped $name] : $master}]
      }
    }
  }
  puts "eco: input hold round $round, $count endpoints, [dict size $slowed] cells swapped to RVT"
  if {![dict size $slowed]} {
    break
  }
  if {[sta::worst_slack_cmd max] < $setup_before} {
    set names {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_before -group_path_count 5000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      if {[dict exists $slowed $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $slowed $name]]
        dict set kept $name 1
        incr count
      }
    }
    puts "eco: input hold round $round broke setup, $count of its swaps taken back"
  }
}
dict for {name origin} $origins {
  if {[[[$block findInst $name] getMaster] getName] eq $origin} {
    dict unset swapped $name
  } else {
    dict set swapped $name $origin
  }
}
puts "eco: [lindex [input_hold_paths] 0] input paths left under sign-off's reference"

# Hold is not repaired here. Hold buffers need placing and routing, and the incremental detailed route of 375
# such nets on this database began with over four million violations (route-j), so it was stopped.

report_check_types -max_slew -violators
check_placement -verbose
report_insertion slow
report_insertion fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# The swaps are written as a list and applied to the final database in a session of its own (eco_apply.tcl).
# This session extracted parasitics, after which a DEF written from here lacked 10 M2 patches of the router that
# the database kept, so the GDS streamed from that DEF missed them and sign-off's lvs failed (route-j).
set file [open $build/eco/swaps.tsv w]
dict for {name master} $swapped {
  puts $file "$name\t$master\t[[[$block findInst $name] getMaster] getName]"
}
close $file
puts "eco: [dict size $swapped] swaps written to $build/eco/swaps.tsv"
file copy -force $build/eco/lsu.spef $build/final/lsu.spef
