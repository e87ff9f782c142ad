set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
open_stage cts/cts
routing_layers

# global route, clock nets first, judged before any detailed routing
record_clock_cells
global_route_clock_first $build/route/congestion.rpt
estimate_parasitics -global_routing
report_clock_detours
report_leaf_offsets
report_insertion slow
report_worst_slack -max
report_worst_slack -min
report_tns

# setup repair on global-route parasitics
# Legalizing the first round's buffers cost about 120 ps in cts-g, so a second round repairs what that moved.
# The margins cover routed wires. With 20% in route-k, a fanout-85 net and a 121 um one still came out 5% over
# the slew limit after routing, so at least 32% above their global-route estimate.
repair_design -slew_margin 35 -cap_margin 35
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/route/congestion_design.rpt
estimate_parasitics -global_routing
foreach round {1 2} {
  repair_timing -setup -repair_tns [expr {$round == 1 ? 100 : 0}]
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $build/route/congestion_timing_$round.rpt
  estimate_parasitics -global_routing
  puts "route: setup repair round $round"
  report_worst_slack -max
  report_insertion slow
}

# electrical repair again after the setup rounds, which resize and move drivers
repair_design -slew_margin 35 -cap_margin 35
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/route/congestion_design_2.rpt
estimate_parasitics -global_routing

# hold on global-route parasitics, so that the routed database needs no hold buffers
allow_for_divider
repair_hold 8 global_routing
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/route/congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_detours
report_leaf_offsets
report_insertion slow
report_insertion fast
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/route/global.odb
