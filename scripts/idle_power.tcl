set work $::env(POWER_WORK)
set limit $::env(IDLE_LIMIT_PCT)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_case_analysis 0 [get_ports scan_en]

# parasitics from extraction when the database is routed, else estimated from placement
set block [ord::get_db_block]
set clock_buffers 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
# a built tree is timed as built, so that clock pins see their real slews
if {$clock_buffers > 0} {
  set_propagated_clock [all_clocks]
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX)
  set parasitics "extracted from the routing"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "check-idle: netlist of $::env(POWER_DB), parasitics $parasitics"
puts [format "check-idle: corner %s, clk period %.0f ps" $::env(POWER_CORNER) [get_property [get_clocks clk] period]]
if {$clock_buffers == 0} {
  puts "check-idle: the netlist has no clock tree, so the result is an estimate"
} elseif {$parasitics eq "estimated from placement"} {
  puts "check-idle: the parasitics are estimated, so the result is an estimate"
}

# activity of each window from its own dump
proc cell_power {window vcd} {
  global work
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $work/$window.annotation.rpt
  set annotation [read [open $work/$window.annotation.rpt]]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "check-idle: FAIL no annotation counts in $work/$window.annotation.rpt"
    exit 1
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < 95.0} {
    puts [format "check-idle: FAIL the %s dump annotates %.1f%% of the pins, under 95%%" $window $coverage]
    exit 1
  }

  # standard cells are everything but the macros and pads
  report_power -digits 6 > $work/$window.power.rpt
  set groups {}
  foreach line [split [read [open $work/$window.power.rpt]] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      puts "check-idle: FAIL no $group row in $work/$window.power.rpt"
      exit 1
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "check-idle: %s %.1f%% of pins annotated, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $window $coverage [expr {$cells * 1e3}] [expr {[dict get $groups Sequential] * 1e3}] \
    [expr {[dict get $groups Combinational] * 1e3}] [expr {[dict get $groups Clock] * 1e3}] \
    [expr {[dict get $groups Macro] * 1e3}]]
  return $cells
}

set busy [cell_power busy $::env(POWER_BUSY_VCD)]
set idle [cell_power idle $::env(POWER_IDLE_VCD)]
if {$busy <= 0} {
  puts "check-idle: FAIL the busy window has no standard-cell power"
  exit 1
}
set ratio [expr {100.0 * $idle / $busy}]
puts [format "check-idle: idle over busy %.1f%%, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
  puts [format "check-idle: FAIL idle standard-cell power is %.1f%% of the workload's, above %s%%" $ratio $limit]
  exit 1
}
puts "check-idle: PASS"
