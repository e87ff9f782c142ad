set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
open_stage final/lsu
routing_layers

# parasitics of this database's wires, extracted by the stage that wrote it
set spef $build/final/lsu.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/final/lsu.odb]} {
  error "eco_repair: $spef is missing or older than the final database"
}
read_corners $spef
allow_for_divider
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# One repair a session, setup or hold, since a database written after an extraction loses the router's patches.
# Setup is mended by later capture clocks where the cell swaps left paths short. Hold is mended with the kit's
# delay cells, which the resizer adds only where setup keeps its slack. Input paths are judged from sign-off's
# reference register, as in the hold repair before routing.
set repair $::env(ECO_REPAIR)
set margin 5.0
if {$repair eq "setup"} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
} else {
  set lowered [lower_input_hold_delays]
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  restore_input_hold_delays $lowered
  set edits [list repair_hold $margin ""]
}
puts "eco_repair: [llength $ends] endpoints to repair for $repair"
if {![llength $ends]} {
  puts "eco_repair: nothing to do, database left as it is"
  exit
}

# Setup: registers that capture a failing path late enough are clocked later, by one buffer in front of them on
# their leaf net for each 20 ps short. In route-t every cell on those paths already had its SLVT twin and its
# largest drive, and the misses were long wires into registers clocked 30 ps before the launching ones. A group
# is delayed only where each of its registers keeps 5 ps of hold at its data pin beyond the delay, which is
# smaller at FF than the 20 ps a step counted here, and 15 ps of setup on the paths it launches. Its late clock
# arrival at SS must also stay under the clock ECO's insertion target after the delay.
if {$repair eq "setup"} {
  set step 20.0
  set insertion_target [expr {[info exists ::env(ECO_INSERTION_PS)] ? $::env(ECO_INSERTION_PS) : 347.0}]
  set groups {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || ![$end is_check]} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin [$clock_path pin]]
    dict set groups [[$clock_pin getNet] getName] [get_full_name [$clock_path pin]] [expr {-[$end slack] / 1e-12}]
  }
  set edits {}
  set chain 0
  dict for {net_name pins} $groups {
    set need [expr {[tcl::mathfunc::max {*}[dict values $pins]] + 5.0}]
    set stages [expr {int(ceil($need / $step))}]
    set room 1
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {![dict exists $pins $name/[[$iterm getMTerm] getName]]} {
        continue
      }
      lappend loads $name/[[$iterm getMTerm] getName]
      set vertex [lindex [[get_pins $name/[[$iterm getMTerm] getName]] vertices] 0]
      dict for {clock corners} [late_at_vertex $vertex [::clock_arrival::active_edge $vertex]] {
        if {[dict get $corners slow] / 1e-12 + $stages * $step > $insertion_target} {
          set room 0
        }
      }
      foreach data [get_pins -quiet $name/D] {
        if {[get_property $data slack_min] < $stages * $step + 5.0} {
          set room 0
        }
      }
      foreach output [get_pins -quiet [list $name/Q $name/QN]] {
        if {[get_property $output slack_max] < $stages * $step + 15.0} {
          set room 0
        }
      }
    }
    puts [format "eco_repair: %s, %d registers short by up to %.1f ps, %d buffers%s" $net_name [llength $loads] \
      [expr {$need - 5.0}] $stages [expr {$room ? "" : ", no room"}]]
    if {!$room} {
      continue
    }
    for {set index 0} {$index < $stages} {incr index} {
      lappend edits [list $net_name $loads $chain]
      incr chain
    }
  }
  if {![llength $edits]} {
    puts "eco_repair: no register has room for a later clock, database left as it is"
    exit
  }
  set edits [list delay_clocks $edits]
}

# one buffer a step ahead of the named clock pins, each on a clock net of its own
proc delay_clocks {steps} {
  foreach step $steps {
    lassign $step net_name loads index
    set pins [get_pins $loads]
    set driver_net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $driver_net -load_pins $pins \
      -buffer_name clock_delay_$index -net_name clock_delay_net_$index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
}

set count [repair_routed $build/eco/${repair}_drc.rpt $edits]
if {$count} {
  error "eco_repair: $count routing violations after the $repair repair"
}
check_placement -verbose
write_db $build/final/lsu.odb
write_def $build/final/lsu.def
write_verilog -remove_cells [physical_masters] $build/final/lsu.v

# the routed result, extracted after the database is written
extract_corners $spef
allow_for_divider
report_insertion slow
report_insertion fast
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
