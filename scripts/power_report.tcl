source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
file mkdir $out

proc fail {message} {
  puts "power_report: FAIL $message"
  exit 1
}

foreach path [concat $::env(POWER_DB) $::env(POWER_SPEF) [dict values $::env(POWER_WINDOWS)]] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

set libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc flow/func.sdc
set_propagated_clock [all_clocks]

# each window from its own dump, every instance written as sign-off writes its power/instances.tsv
dict for {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $out/$corner.$window.annotation.rpt
  set file [open $out/$corner.$window.annotation.rpt]
  set text [read $file]
  close $file
  if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    fail "no annotation counts in $out/$corner.$window.annotation.rpt"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < 95.0} {
    fail [format "the %s dump annotates %.1f%% of the pins, under 95%%" $window $coverage]
  }

  set file [open $out/$corner.$window.tsv w]
  puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  foreach instance [get_cells *] {
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage sum
    puts $file [join [list [get_full_name $instance] [get_property $instance ref_name] $internal $switching $leakage $sum] "\t"]
    set total [expr {$total + $sum}]
  }
  close $file
  puts [format "power_report: %s %s, %.1f%% of pins annotated, %.3f mW" $corner $window $coverage [expr {$total * 1e3}]]
}
