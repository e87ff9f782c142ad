set ::clock_tree_built 1
source $::env(ORFS_VARS)
set build $::env(FLOW_BUILD)
source $::env(PLATFORM_TCL)
source flow/clocks.tcl
source flow/routed.tcl
file mkdir $build/eco

# insertion delay at SS and clock-pin slew at TT, the corners at which they are specified
define_corners slow typ
foreach {corner libs} {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final/lsu.odb
read_sdc flow/func.sdc
source $::env(SET_RC_TCL)
routing_layers

# The final stage's parasitics match this database's wires. Nothing here extracts, since extraction drops the
# router's patches from a database that is written afterwards.
set spef $build/final/lsu.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/final/lsu.odb]} {
  error "eco_clock: $spef is missing or older than the final database"
}
read_spef -corner slow $spef
read_spef -corner typ $spef

# The targets stand below the specification's limits, since sign-off extracts and times on its own. Insertion
# targets are late arrivals, with the SDC's derates.
set slew_target [expr {[info exists ::env(ECO_SLEW_PS)] ? $::env(ECO_SLEW_PS) : 57.0}]
set insertion_targets [dict create clk [expr {[info exists ::env(ECO_INSERTION_PS)] ? $::env(ECO_INSERTION_PS) : 347.0}] \
  clk_axi 414.0]

# {pin {clock arrival slew}}: each register clock pin's late arrival at SS and slew at TT, in ps, for all registers
# or for the pins named
set pin_objects {}
proc clock_pins {{names {}}} {
  set typ [sta::find_scene typ]
  set found {}
  if {[llength $names]} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach name [dict keys $names] {
      set pin [dict get $::pin_objects $name]
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [late_at_vertex $vertex [::clock_arrival::active_edge $vertex]] {
        dict set arrivals $clock $pin $corners
      }
    }
  } else {
    set arrivals [late_latencies]
  }
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew 0.0
      foreach rf {rise fall} {
        set text [$vertex slew_scenes_string $rf [list $typ] max false 12]
        set slew [expr {max($slew, [sta::time_ui_sta $text] / 1e-12)}]
      }
      # keyed by the database's names, which the netlist walks below use
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      dict set ::pin_objects $name $pin
      dict set found $name [list $clock [expr {[dict get $corners slow] / 1e-12}] $slew]
    }
  }
  return $found
}

# how far a group of pins is over the targets in all, in ps
# A sum and not the worst pin, so that an edit that mends some of a net's late registers counts.
proc excess {figures} {
  global slew_target insertion_targets
  set total 0.0
  dict for {name values} $figures {
    lassign $values clock arrival slew
    set total [expr {$total + max(0.0, $slew - $slew_target) + max(0.0, $arrival - [dict get $insertion_targets $clock])}]
  }
  return $total
}

proc report_figures {label figures} {
  set latest {}
  set slew 0.0
  dict for {name values} $figures {
    lassign $values clock arrival pin_slew
    dict set latest $clock [expr {[dict exists $latest $clock] ? max([dict get $latest $clock], $arrival) : $arrival}]
    set slew [expr {max($slew, $pin_slew)}]
  }
  dict for {clock arrival} $latest {
    puts [format "eco_clock: %s, latest %s register at %.1f ps late at SS" $label $clock $arrival]
  }
  puts [format "eco_clock: %s, worst clock-pin slew %.1f ps at TT" $label $slew]
}

set block [ord::get_db_block]
set db [ord::get_db]
set before [clock_pins]
report_figures "extracted, before" $before

# leaf nets with a pin over a target
set targets {}
dict for {name values} $before {
  if {[excess [dict create $name $values]] > 0} {
    set net [[sta::sta_to_db_pin [dict get $pin_objects $name]] getNet]
    dict lappend targets [$net getName] $name
  }
}
puts "eco_clock: [dict size $targets] leaf nets with a clock pin over a target"
if {![dict size $targets]} {
  close [open $build/eco/clock.tsv w]
  puts "eco_clock: nothing to do, database left as it is"
  exit
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock pins of the registers on a net and on its sibling nets, which a change to its driver also moves
proc nearby_pins {net} {
  global clock_names
  set found {}
  set input [input_net [[$net getFirstOutput] getInst]]
  foreach iterm [$input getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        if {[dict exists $clock_names $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return $found
}

proc load_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# the next larger buffer of the same family and threshold voltage, or none
proc larger {master_name} {
  if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master_name -> size suffix vt]} {
    return ""
  }
  foreach candidate {2 3 4 5 6 8 10 12 16 24} {
    if {$candidate <= $size} {
      continue
    }
    foreach form [list BUFx${candidate}_ASAP7_75t_$vt BUFx${candidate}f_ASAP7_75t_$vt] {
      if {[[ord::get_db] findMaster $form] ne "NULL"} {
        return $form
      }
    }
  }
  return ""
}

# An edit is {instance master x y}, or {register_clock_pin net} to hang a register on another leaf net.
# Applying one returns the edit that undoes it.
proc apply_edit {edit} {
  global block db
  if {[llength $edit] == 2} {
    lassign $edit name net_name
    set iterm [$block findITerm $name]
    set undo [list $name [[$iterm getNet] getName]]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    return $undo
  }
  lassign $edit name master x y
  set inst [$block findInst $name]
  set undo [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $master]
  }
  $inst setLocation $x $y
  return $undo
}

set clock_names {}
dict for {name values} $before {
  dict set clock_names $name 1
}

# the clock gate that a net lies behind, or the ungated tree
proc domain {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      break
    }
  }
  return ungated
}

# leaf nets, those whose buffer drives register clock pins alone, with their domain and loads' middle
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"
      || ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set names [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  if {[llength $names] && [llength [lmap name $names {if {[dict exists $clock_names $name]} continue; set name}]] == 0} {
    set arrivals [lmap name $names {lindex [dict get $before $name] 1}]
    dict set leaf_nets [$net getName] [list [domain $net] {*}[load_centre $net] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}

# Late registers can hang on a nearby leaf net of the same clock gate that arrives earlier. The three nearest
# such nets within 40 um of the late registers are tried.
proc rehang_candidates {net pins} {
  global before leaf_nets insertion_targets
  set late [lmap name $pins {
    lassign [dict get $before $name] clock arrival
    if {$arrival <= [dict get $insertion_targets $clock]} continue
    set name
  }]
  if {![llength $late] || ![dict exists $leaf_nets [$net getName]]} {
    return {}
  }
  set own_domain [lindex [dict get $leaf_nets [$net getName]] 0]
  set xs {}
  set ys {}
  set latest 0.0
  foreach name $late {
    lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set latest [expr {max($latest, [lindex [dict get $before $name] 1])}]
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set reach [ord::microns_to_dbu 40.0]
  set nearby {}
  dict for {other values} $leaf_nets {
    lassign $values other_domain x y arrival
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$other ne [$net getName] && $other_domain eq $own_domain && $distance < $reach && $arrival < $latest - 15.0} {
      lappend nearby [list $distance $other]
    }
  }
  set candidates {}
  foreach row [lrange [lsort -real -index 0 $nearby] 0 2] {
    lappend candidates [lmap name $late {list $name [lindex $row 1]}]
  }
  return $candidates
}

# the inferred clock gate a few levels above a leaf net, hung one level earlier in the tree
# Root and link gates stay, since they already hang on the root's nets.
proc lift_candidates {net} {
  set current $net
  for {set level 0} {$level < 4 && [$current getFirstOutput] ne "NULL"} {incr level} {
    set driver [[$current getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^(clock_control|divider)\.} [$driver getName]]} {
        return {}
      }
      set clock_net [[$driver findITerm CLK] getNet]
      if {[$clock_net getFirstOutput] eq "NULL"} {
        return {}
      }
      set above [[$clock_net getFirstOutput] getInst]
      set parent [input_net $above]
      if {![string match BUF* [[$above getMaster] getName]] || $parent eq "NULL" || [$parent getName] eq "clock_root"} {
        return {}
      }
      return [list [list [list [$driver getName]/CLK [$parent getName]]]]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set current [input_net $driver]
    if {$current eq "NULL"} {
      return {}
    }
  }
  return {}
}

# register clock pins anywhere below a net
proc pins_below {net} {
  global clock_names
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $clock_names $name]} {
      dict set found $name 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set found [dict merge $found [pins_below [$output getNet]]]
      }
    }
  }
  return $found
}

# setup slack at a gate's enable, in ps
proc enable_slack {gate_pin} {
  set pin [get_pins [string map {\\ "" /CLK /ENA} $gate_pin]]
  return [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
}

# The gates' enable slack on the extracted parasitics, which a lift must keep above a margin
set enable_slacks {}
dict for {net_name pins} $targets {
  foreach candidate [lift_candidates [$block findNet $net_name]] {
    set gate_pin [lindex $candidate 0 0]
    dict set enable_slacks $gate_pin [enable_slack $gate_pin]
  }
}

# Each candidate is judged on placement estimates against the same estimates without it, and its change is
# added to the extracted figures. The routed wires detour, so the estimate alone reads the slew too low.
estimate_parasitics -placement
set chosen {}
set originals {}
dict for {net_name pins} $targets {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set driver_name [$driver getName]
  set master [[$driver getMaster] getName]
  # A gate that drives registers is not moved or sized, since its enable path would move with it.
  set candidates {}
  if {[string match BUF* $master]} {
    lassign [$driver getLocation] x0 y0
    lassign [load_centre $net] cx cy
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set cx [expr {$cx - $width / 2}]
    set cy [expr {$cy - $height / 2}]
    set bigger [larger $master]

    lappend candidates [list [list $driver_name $master $cx $cy]]
    if {$bigger ne ""} {
      lappend candidates [list [list $driver_name $bigger $x0 $y0]] [list [list $driver_name $bigger $cx $cy]]
    }
    set parent [input_net $driver]
    if {$parent ne "NULL" && [$parent getFirstOutput] ne "NULL"} {
      set upper [[$parent getFirstOutput] getInst]
      set upper_bigger [larger [[$upper getMaster] getName]]
      if {$upper_bigger ne ""} {
        lassign [$upper getLocation] ux uy
        lappend candidates [list [list $driver_name [expr {$bigger ne "" ? $bigger : $master}] $cx $cy] \
          [list [$upper getName] $upper_bigger $ux $uy]]
        # a far-sink buffer halfway back towards its driver shares the long wire with it
        lappend candidates [list [list $driver_name [expr {$bigger ne "" ? $bigger : $master}] \
          [expr {($cx + $ux) / 2}] [expr {($cy + $uy) / 2}]] [list [$upper getName] $upper_bigger $ux $uy]]
      }
    }
    set watched [nearby_pins $net]
  } else {
    set watched [pins_below $net]
  }

  foreach candidate [rehang_candidates $net $pins] {
    lappend candidates $candidate
    set watched [dict merge $watched [nearby_pins [$block findNet [lindex $candidate 0 1]]]]
  }
  foreach candidate [lift_candidates $net] {
    lappend candidates $candidate
    set watched [dict merge $watched [pins_below [$block findNet [lindex $candidate 0 1]]]]
  }
  set base [clock_pins $watched]
  puts [format "eco_clock: %s, driver %s (%s), %d pins watched, excess %.1f ps" $net_name $driver_name $master \
    [dict size $watched] [excess [dict filter $before script {name values} {dict exists $watched $name}]]]
  set best ""
  set best_cost [excess [dict filter $before script {name values} {dict exists $watched $name}]]
  set best_figures {}
  foreach candidate $candidates {
    set lifted [expr {[llength [lindex $candidate 0]] == 2 && [dict exists $enable_slacks [lindex $candidate 0 0]]}]
    if {$lifted} {
      set enable_base [enable_slack [lindex $candidate 0 0]]
    }
    set undo [lreverse [lmap edit $candidate {apply_edit $edit}]]
    estimate_parasitics -placement
    set trial [clock_pins $watched]
    # extracted figures moved by the estimated change
    set predicted {}
    dict for {name values} $trial {
      lassign $values clock arrival slew
      lassign [dict get $base $name] - base_arrival base_slew
      lassign [dict get $before $name] - real_arrival real_slew
      dict set predicted $name [list $clock [expr {$real_arrival + $arrival - $base_arrival}] \
        [expr {$real_slew + $slew - $base_slew}]]
    }
    set cost [excess $predicted]
    puts [format "eco_clock:   %s predicted excess %.1f ps" $candidate $cost]
    if {$lifted} {
      set gate_pin [lindex $candidate 0 0]
      set enable [expr {[dict get $enable_slacks $gate_pin] + [enable_slack $gate_pin] - $enable_base}]
      puts [format "eco_clock:   enable slack %.1f ps predicted" $enable]
      if {$enable < 5.0} {
        set cost 1e9
      }
    }
    foreach edit $undo {
      apply_edit $edit
    }
    if {$cost < $best_cost - 0.5} {
      set best $candidate
      set best_cost $cost
      set best_figures $predicted
    }
  }
  estimate_parasitics -placement
  if {$best eq ""} {
    puts "eco_clock: $net_name, no candidate helps, left as it is"
    continue
  }
  foreach edit $best {
    set undo [apply_edit $edit]
    if {![dict exists $originals [lindex $undo 0]]} {
      dict set originals [lindex $undo 0] $undo
    }
    lappend chosen $edit
  }
  estimate_parasitics -placement
  puts [format "eco_clock: %s, %d pins over, %s, predicted excess %.1f ps" $net_name [llength $pins] $best $best_cost]
}

set file [open $build/eco/clock.tsv w]
foreach edit $chosen {
  puts $file [join $edit "\t"]
}
close $file
puts "eco_clock: [llength $chosen] edits written to $build/eco/clock.tsv"
if {![llength $chosen]} {
  exit
}

# The edits are undone and made again inside the routed repair, which legalizes the cells that they move and
# routes their nets again. Each moved driver must end near the place it was judged at, since a leaf buffer far
# from its registers is the fault that this stage mends.
dict for {name undo} $originals {
  apply_edit $undo
}
set count [repair_routed $build/eco/clock_drc.rpt {foreach edit $::chosen {apply_edit $edit}}]
foreach edit $chosen {
  if {[llength $edit] == 2} {
    continue
  }
  lassign $edit name master x y
  lassign [[$block findInst $name] getLocation] lx ly
  set moved [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
  puts [format "eco_clock: %s legalized %.2f um from its target" $name $moved]
  if {$moved > 5.0} {
    puts "eco_clock: WARNING $name stands more than 5 um from where it was judged"
  }
}
if {$count} {
  error "eco_clock: $count routing violations after the clock edits"
}

write_db $build/final/lsu.odb
write_def $build/final/lsu.def
write_verilog -remove_cells [physical_masters] $build/final/lsu.v

# the routed result, extracted after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner typ $spef
report_figures "extracted, after" [clock_pins]
