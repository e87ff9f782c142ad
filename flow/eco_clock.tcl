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

# The targets stand below the specification's limits, since sign-off extracts and times on its own.
set slew_target [expr {[info exists ::env(ECO_SLEW_PS)] ? $::env(ECO_SLEW_PS) : 57.0}]
set insertion_targets [dict create clk 346.0 clk_axi 414.0]

# {pin {clock arrival slew}}: each register clock pin's arrival at SS and slew at TT, in ps, for all registers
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
      dict for {clock corners} [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] {
        dict set arrivals $clock $pin $corners
      }
    }
  } else {
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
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

# how far a group of pins is over the targets, in ps
proc excess {figures} {
  global slew_target insertion_targets
  set worst 0.0
  dict for {name values} $figures {
    lassign $values clock arrival slew
    set over [expr {max(0.0, $slew - $slew_target) + max(0.0, $arrival - [dict get $insertion_targets $clock])}]
    set worst [expr {max($worst, $over)}]
  }
  return $worst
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
    puts [format "eco_clock: %s, latest %s register at %.1f ps at SS" $label $clock $arrival]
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

# An edit is {instance master x y}. Applying one returns the edit that undoes it.
proc apply_edit {edit} {
  global block db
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
  # clock gates stay, since moving one also moves its enable path
  if {![string match BUF* $master]} {
    puts "eco_clock: $net_name is driven by $master, left as it is"
    continue
  }
  lassign [$driver getLocation] x0 y0
  lassign [load_centre $net] cx cy
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set cx [expr {$cx - $width / 2}]
  set cy [expr {$cy - $height / 2}]
  set bigger [larger $master]

  set candidates [list [list [list $driver_name $master $cx $cy]]]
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
  set base [clock_pins $watched]
  puts [format "eco_clock: %s, driver %s (%s), %d pins watched, excess %.1f ps" $net_name $driver_name $master \
    [dict size $watched] [excess [dict filter $before script {name values} {dict exists $watched $name}]]]
  set best ""
  set best_cost [excess [dict filter $before script {name values} {dict exists $watched $name}]]
  set best_figures {}
  foreach candidate $candidates {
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
