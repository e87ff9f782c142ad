set scan_chains 12

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# flops in a serpentine over horizontal bands, so that each link is short
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# a buffer beside a scan port, placed at the core's south edge under the port's pin
proc scan_port_buffer {port name net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The flops in the given order form 12 chains of nearly equal length, each entered through a buffer at its
# scan_in port and left through one at its scan_out port. SDFH has only QN, so every link inverts, and the
# shift patterns account for it.
proc stitch_chains {flops} {
  global scan_chains
  set block [ord::get_db_block]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "only $count scan flops"
  }
  set first 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]

    # chain entry
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $port_net
    }
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL"} {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
      }
      set buffer [scan_port_buffer $port "scan_in_buffer_$chain" $port_net]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_chain_in_$chain"]
    }
    set previous [[$buffer findITerm Y] getNet]

    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # chain exit
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set tied [$port getNet]
      $port disconnect
      # the RTL's tie-low net keeps the port's name and other loads, and write_verilog would join them to the port
      if {$tied ne "NULL" && [$tied getName] eq [$port getName]} {
        $tied rename "scan_tie_$chain"
      }
      set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
      $port connect $output_net
      set buffer [scan_port_buffer $port "scan_out_buffer_$chain" $output_net]
      [$buffer findITerm Y] connect $output_net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    set first [expr {$last + 1}]
  }
  remove_unloaded_buffers
  puts "chains: $count scan flops in $scan_chains chains"
}

# buffers left driving nothing once the links that they served are gone, repair and hold buffers among them
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "chains: $removed buffers without load removed"
}

# Flops grouped by the clock net at their pins, so that a link joins flops of one leaf buffer and the chains
# cross between branches, whose arrivals differ, only where a group ends. Groups follow a serpentine of their
# centres over bands of 30 um, and each group's flops one over bands of 5.4 um.
proc by_clock_branch {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set band [ord::microns_to_dbu 30.0]
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {$sum_y / [llength $members] / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed {
    lappend order {*}[serpentine [lindex $entry 2] [ord::microns_to_dbu 5.4]]
  }
  puts "chains: [llength $order] scan flops in [dict size $groups] clock branches"
  return $order
}
