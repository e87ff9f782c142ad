source flow/load.tcl
open_stage place/global

source flow/chains.tcl
set block [ord::get_db_block]

# the tie-low net held the scan inputs until now
set unstitched [$block findNet scan_unstitched]

# by location for now, since the tree regroups the chains by clock branch
stitch_chains [serpentine [scan_flops] [ord::microns_to_dbu 5.4]]

# nothing left on the tie-low net
foreach iterm [$unstitched getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
odb::dbNet_destroy $unstitched

# constant nets that fed the scan outputs and now drive nothing
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [[lindex $iterms 0] getInst]
  if {[string match TIELO* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect

write_db $build/place/stitch.odb
