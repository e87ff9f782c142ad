source flow/load.tcl
open_stage floorplan/grid
source $::env(FASTROUTE_TCL)

# synthesis buffers out, ports buffered
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place/global.odb
