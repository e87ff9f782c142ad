set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
open_stage final/lsu
routing_layers

# parasitics of this database's wires, extracted by the stage that wrote it
set spef $build/final/lsu.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/final/lsu.odb]} {
  error "eco_hold: $spef is missing or older than the final database"
}
read_corners $spef
allow_for_divider
report_worst_slack -min
report_tns -min

# Hold is mended with the kit's delay cells, which the resizer adds only where setup keeps its slack. Input
# paths are judged from sign-off's reference register, as in the hold repair before routing.
set margin 5.0
set lowered [lower_input_hold_delays]
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
restore_input_hold_delays $lowered
puts "eco_hold: [llength $ends] endpoints under $margin ps of hold slack"
if {![llength $ends]} {
  puts "eco_hold: nothing to do, database left as it is"
  exit
}
set count [repair_routed $build/eco/hold_drc.rpt [list repair_hold $margin ""]]
if {$count} {
  error "eco_hold: $count routing violations after the hold repair"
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
