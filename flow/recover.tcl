set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl

read_db $::env(RECOVER_INPUT)
read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)

# parasitics of this database, which the stage reads and never extracts
# Extraction in this session would drop the router's patches from anything written after it (route-j), and
# the cell swaps leave every wire as it is, so the ECO's or the final stage's SPEF still holds.
set spef $::env(RECOVER_PARASITICS)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_corners $spef
sta::set_path_divider /
allow_for_divider

# Every setup path through a swapped cell keeps 15 ps at SS. On the same database this session reads up to
# 14.3 ps more setup slack than sign-off on paths from input ports, and the same within 0.06 ps elsewhere.
set setup_margin 15.0
# no swapped cell stays on a hold path that misses at either corner
set hold_margin 0.0

set db [ord::get_db]
set block [ord::get_db_block]
set slow [sta::find_scene slow]

proc leakage_mw {} {
  global slow
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} {
      set total [expr {$total + [lindex [sta::instance_power $inst $slow] 2]}]
    }
  }
  return [expr {$total * 1e3}]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {$name ne "" && ![catch {get_pins -quiet $name} pin] && [llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# WNS and TNS in ps, and the pins over their slew or load limit
proc timing_figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] [llength [slew_violators]]]
}

proc timing_summary {label figures} {
  puts [format "recover: %s setup WNS %.2f ps TNS %.1f ps, hold WNS %.2f ps TNS %.1f ps, %d pins over slew or load" \
    $label {*}$figures]
}

set before [timing_figures]
timing_summary before $before
set violators_before [lindex $before 4]
set leakage_before [leakage_mw]

# cells left as they are
# The ECO's SLVT twins stay, since each was placed there for a violating path or a slew limit. Registers and
# clock gates stay too: their clock pins load the tree, so another flavour would move the clock arrivals.
set keep {}
set file [open $::env(RECOVER_KEEP)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set keep [lindex [split $line "\t"] 0] 1
  }
}
close $file
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
    dict set keep [$inst getName] 1
  }
}

# the clock network, traced back from every clock pin through buffers, inverters and gates
# Not every net of the tree is typed CLOCK: the port buffer and the repair buffers ahead of the root are not.
# Every cell on a clock net stays, loads too, since the tree's dummy loads (clkload) have no timed path and
# would otherwise move the clock arrivals.
set traced {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
      dict set traced [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set pending [dict values $traced]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    dict set keep [[$iterm getInst] getName] 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ![dict exists $traced [[$iterm getNet] getName]]} {
      dict set traced [[$iterm getNet] getName] [$iterm getNet]
      lappend pending [$iterm getNet]
    }
  }
}
puts "recover: [dict size $keep] cells kept (registers, clock network and the ECO's swaps)"

# worst setup slack through each cell, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells on paths below their margin, and every cell on a net of theirs
# A pin's slew is the worst over all arcs into its cell, so the drivers of side inputs count as well as the
# loads. Each search frees the paths of the one before, so every list is read before the next search.
proc cells_near_failures {} {
  global setup_margin hold_margin
  set found {}
  foreach delay {max min} margin [list $setup_margin $hold_margin] {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
          continue
        }
        foreach own [[$iterm getInst] getITerms] {
          if {[$own getNet] ne "NULL" && ![[$own getNet] isSpecial]} {
            foreach other [[$own getNet] getITerms] {
              dict set found [[$other getInst] getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set original {}
set swapped {}

# one flavour step up for every cell that has the slack, then back on every path that ends below its margin
proc swap_pass {pass names target_suffix} {
  global db block swapped original
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_(SL|L)$} $master "_$target_suffix" twin] || $twin eq $master} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL" || ![$inst swapMaster $twin_master]} {
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    dict set swapped $name $master
    incr count
  }
  puts "recover: pass $pass, $count cells swapped to _$target_suffix"

  # Reverting a path can expose the next one at the same endpoint, so this takes a few dozen rounds. After
  # 60 rounds every swap of the pass that still stands goes back.
  set passed {}
  foreach name $names {
    if {[dict exists $swapped $name]} {
      dict set passed $name 1
    }
  }
  for {set round 1} {$round <= 61} {incr round} {
    set near [cells_near_failures]
    if {$round > 60} {
      set near [dict keys $passed]
    }
    foreach pin [slew_violators] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        lappend near [[$other getInst] getName]
      }
    }
    set reverted 0
    foreach name $near {
      if {[dict exists $swapped $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr reverted
      }
    }
    puts "recover: pass $pass round $round, $reverted swaps taken back"
    if {!$reverted} {
      return
    }
  }
  if {[llength [cells_near_failures]]} {
    error "recover: paths below their margin after every swap of pass $pass went back"
  }
}

# candidates with the slack for a step
set candidates {}
foreach inst [sta::network_leaf_instances] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [dict exists $keep $name] || ![regexp {_(SL|L)$} [get_name $cell]]} {
    continue
  }
  if {[cell_slack $inst] > $setup_margin} {
    lappend candidates $name
  }
}
puts "recover: [llength $candidates] SLVT and LVT cells with over $setup_margin ps of setup slack"

# RVT first, then LVT for the SLVT cells that could not take RVT
swap_pass 1 $candidates R
set again {}
foreach name $candidates {
  if {[dict exists $original $name] && ![dict exists $swapped $name] && [string match *_SL [dict get $original $name]]} {
    lappend again $name
  }
}
swap_pass 2 $again L

set after [timing_figures]
timing_summary after $after
set leakage_after [leakage_mw]
foreach index {0 1 2 3} {
  if {[lindex $after $index] < [lindex $before $index] - 0.01} {
    error "recover: setup or hold is worse than before"
  }
}
if {[lindex $after 4] > $violators_before} {
  error "recover: more pins over their slew or load limit than before"
}

set file [open $::env(RECOVER_SWAPS) w]
set steps {}
dict for {name from} $swapped {
  set to [[[$block findInst $name] getMaster] getName]
  puts $file "$name\t$from\t$to"
  dict incr steps "[regsub {.*_} $from {}] to [regsub {.*_} $to {}]"
}
close $file
dict for {step count} $steps {
  puts "recover: $count cells $step"
}
puts [format "recover: %d swaps, leakage at SS %.3f mW before, %.3f mW after" \
  [dict size $swapped] $leakage_before $leakage_after]

write_db $::env(RECOVER_OUTPUT)
