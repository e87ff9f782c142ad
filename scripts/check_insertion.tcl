source $::env(ORFS_VARS)
set build $::env(FLOW_BUILD)
source $::env(PLATFORM_TCL)
source flow/clocks.tcl

# late insertion delay at SS with the SDC's derates, against the specification's 350 ps to core registers and
# 420 ps through the divider
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/lsu.odb"}]
set limits [dict create \
  clk [expr {[info exists ::env(INSERTION_CORE_PS)] ? $::env(INSERTION_CORE_PS) : 350.0}] \
  clk_axi [expr {[info exists ::env(INSERTION_AXI_PS)] ? $::env(INSERTION_AXI_PS) : 420.0}]]

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc flow/func.sdc

# extracted parasitics, written and read back, since extraction alone left the clock nets without load here
# (21 ps of clock slew against 68 ps from the same database in the flow)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $database] check_insertion.spef]
write_spef $spef
read_spef $spef
file delete $spef

set figures [insertion_figures default]
report_insertion default
set failed 0
dict for {clock limit} $limits {
  if {![dict exists $figures $clock]} {
    puts "check_insertion: FAIL, no propagated arrival at any $clock register"
    set failed 1
    continue
  }
  set latest [lindex [dict get $figures $clock] 7]
  if {$latest > $limit} {
    puts [format "check_insertion: FAIL, %s reaches a register at %.1f ps late, over %.1f ps" $clock $latest $limit]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "check_insertion: PASS"
