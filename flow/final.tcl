set ::clock_tree_built 1
source flow/load.tcl
source flow/clocks.tcl
source flow/routed.tcl
open_stage route/detailed

# database, DEF and netlist, written ahead of extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/lsu.odb
write_def $build/final/lsu.def
write_verilog -remove_cells [physical_masters] $build/final/lsu.v

# sign-off timing as the flow sees it
extract_corners $build/final/lsu.spef
report_insertion slow
report_insertion fast
report_clock_skew
report_leaf_offsets
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/final/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/final/hold_endpoints.rpt
report_design_area
