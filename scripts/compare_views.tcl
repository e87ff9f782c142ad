source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(COMPARE_CORNER)
set late_file $::env(COMPARE_MODEL)
set early_file $::env(COMPARE_EARLY_MODEL)
set out $::env(COMPARE_OUT)
set tolerance_ps [expr {[info exists ::env(COMPARE_TOLERANCE_PS)] ? $::env(COMPARE_TOLERANCE_PS) : 2.0}]
file mkdir [file dirname $out]

proc fail {message} {
  puts "compare_views: FAIL $message"
  exit 1
}

foreach path [list $late_file $early_file $::env(COMPARE_DB) $::env(COMPARE_SPEF)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# the models as a timer reads them, the late one for max delays and the early one for min
set libs [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
foreach {side model_file library} [list max $late_file lsu_$corner min $early_file lsu_${corner}_early] {
  if {[catch {read_liberty -$side $model_file} message]} {
    fail "$model_file does not read: $message"
  }
  if {[get_lib_cells -quiet $library/lsu] eq ""} {
    fail "$model_file has no cell lsu in library $library"
  }
}

# model arcs, from the Liberty text
proc interpolate {axis values load} {
  set count [llength $axis]
  set index 1
  while {$index < $count - 1 && [lindex $axis $index] < $load} {
    incr index
  }
  set x0 [lindex $axis [expr {$index - 1}]]
  set x1 [lindex $axis $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The early model keeps the earlier of its rise and fall clock to output, every other figure the later.
proc model_figures {path load side} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set figures {}
  set pin ""
  set type ""
  set axis {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related] && $related ne "clk"} {
      fail "arc of $pin related to $related"
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
      set axis [split [string map {" " ""} $values] ,]
    } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      set keys {setup_rising setup hold_rising hold rising_edge clock_to_output
        min_clock_tree_path insertion_min max_clock_tree_path insertion_max}
      if {![dict exists $keys $type] || [string match *transition $table]} {
        continue
      }
      set key [dict get $keys $type]
      set value [expr {[llength $values] == 1 ? [lindex $values 0] : [interpolate $axis $values $load]}]
      set earliest [expr {$key eq "insertion_min" || ($key eq "clock_to_output" && $side eq "min")}]
      if {![dict exists $figures $pin $key] || $earliest == ($value < [dict get $figures $pin $key])} {
        dict set figures $pin $key $value
      }
    }
  }
  return $figures
}

set file [open flow/func.sdc]
regexp -line {^set_load (\S+) \[all_outputs\]} [read $file] -> load_ff
close $file
foreach {side model_file} [list max $late_file min $early_file] {
  if {[catch {model_figures $model_file $load_ff $side} figures]} {
    fail "$model_file: $figures"
  }
  dict set model $side $figures
}

# Block with its extracted parasitics and the functional clocks and loads, first without derates, as the model
# was written, and then with them. There is no driving cell either, whose input slew the model's scalar setup
# and hold cannot hold. Port delays are set afresh from the first rise of clk_axi, which is also a rise of
# clk, so that every path is launched at time 0.
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)
set file [open flow/func.sdc]
set functional [read $file]
close $file
regsub -all -line {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate) .*$} $functional {} constraints
set constraints_file [file rootname $out].sdc
set file [open $constraints_file w]
puts -nonewline $file $constraints
close $file
set derates [join [regexp -all -inline -line {^set_timing_derate .*$} $functional] "\n"]
if {![regexp {foreach macro \{[^\}]*\} \{[^\}]*\}} $functional macro_derates]} {
  fail "no macro derates in flow/func.sdc"
}
set derates_file [file rootname $out].derates.sdc
set file [open $derates_file w]
puts $file $derates
puts $file $macro_derates
close $file

set ::clock_tree_built 1
read_sdc $constraints_file
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk_axi $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# insertion delay at the registers, macros left out
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  puts [format "compare_views: %s insertion %s, %d registers, min %.1f mean %.1f max %.1f ps" [string toupper $corner] \
    $clock [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
if {[dict exists $model max clk insertion_max]} {
  puts [format "compare_views: %s model clock tree path, min %.1f max %.1f ps" [string toupper $corner] \
    [dict get $model max clk insertion_min] [dict get $model max clk insertion_max]]
}

# Figures as the model writer defines them, in ps: setup is data delay less clock latency plus the setup
# time, hold is clock latency less data delay plus the hold time, and clock to output counts from the
# launching edge at the clock port, which is the first rise at time 0 for both clocks. The worst over
# every register at the port is kept.
proc input_figures {port side} {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set start [[$end path] start_path]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    if {$side eq "max"} {
      set figure [expr {$data - [$end target_clk_delay] + [$end margin]}]
    } else {
      set figure [expr {[$end target_clk_delay] - $data + [$end margin]}]
    }
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return [expr {$worst eq "" ? "" : $worst * 1e12}]
}

proc output_figure {port side} {
  set found ""
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
    set found [expr {[$end data_arrival_time] * 1e12}]
  }
  return $found
}

proc block_figures {} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || $name eq "scan_en"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      dict set figures $name setup [input_figures $port max]
      dict set figures $name hold [input_figures $port min]
    } else {
      dict set figures $name clock_to_output [output_figure $port max]
      dict set figures $name clock_to_output_min [output_figure $port min]
    }
  }
  return $figures
}

set bare [block_figures]
read_sdc $derates_file
set with_ocv [block_figures]

# Setup and hold are judged in both models, since a hold check reads the early one. The late clock to
# output is held to the block's latest arrival and the early one to its earliest.
set file [open $out w]
puts $file "port\tmodel\tfigure\tblock_ps\tblock_ocv_ps\tmodel_ps\tdifference_ps"
set worst {}
set compared 0
set failures {late 0 early 0}
foreach {side label} {max late min early} {
  set figures [dict get $model $side]
  dict for {port kinds} $bare {
    dict for {kind value} $kinds {
      if {$kind eq "clock_to_output_min" && $side eq "max" || $kind eq "clock_to_output" && $side eq "min"} {
        continue
      }
      set model_kind [expr {$kind eq "clock_to_output_min" ? "clock_to_output" : $kind}]
      set ocv [dict get $with_ocv $port $kind]
      set model_value [expr {[dict exists $figures $port $model_kind] ? [dict get $figures $port $model_kind] : ""}]
      if {$value eq "" && $model_value eq ""} {
        continue
      }
      if {$value eq "" || $model_value eq ""} {
        puts $file [format "%s\t%s\t%s\t%s\t%s\t%s\tmissing" $port $label $model_kind $value $ocv $model_value]
        puts "compare_views: $port $model_kind is [expr {$value eq "" ? "only in the $label model" : "missing from the $label model"}]"
        dict incr failures $label
        continue
      }
      set difference [expr {$model_value - $value}]
      puts $file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $port $label $model_kind $value $ocv $model_value $difference]
      set ocv_gap [expr {abs($ocv - $value)}]
      set key [list $label $model_kind]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $port [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 2] : 0.0}]]
      }
      dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {max([lindex [dict get $worst $key] 2], $ocv_gap)}]]
      incr compared
      if {abs($difference) > $tolerance_ps} {
        dict incr failures $label
      }
    }
  }
}
close $file

foreach label {late early} {
  foreach kind {setup hold clock_to_output} {
    if {![dict exists $worst [list $label $kind]]} {
      fail "no $kind figure at any port of the $label model"
    }
    lassign [dict get $worst [list $label $kind]] difference port ocv_gap
    puts [format "compare_views: %s %s %s, model less block at most %+.2f ps (%s); the derates move the block by up to %.1f ps" \
      [string toupper $corner] $label $kind $difference $port $ocv_gap]
  }
}
puts "compare_views: $compared figures written to $out"
foreach {label model_file} [list late $late_file early $early_file] {
  if {[dict get $failures $label]} {
    puts "compare_views: FAIL [file tail $model_file] has [dict get $failures $label] port figures more than $tolerance_ps ps from the block or missing"
  }
}
if {[tcl::mathop::+ {*}[dict values $failures]]} {
  exit 1
}
puts "compare_views: PASS [file tail $late_file] and [file tail $early_file] within $tolerance_ps ps of the block at [string toupper $corner]"
