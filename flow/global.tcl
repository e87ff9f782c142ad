source flow/load.tcl
open_stage floorplan/grid
source $::env(FASTROUTE_TCL)

# ports buffered
# Synthesis buffers are kept, so that the placer's first timing-driven repair starts from a buffered
# netlist. With them removed, that repair rebuilt about 4,800 buffers on one core for 20 minutes.
buffer_ports

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place/global.odb
