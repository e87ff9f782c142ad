source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)

set corner $::env(COMPARE_CORNER)
set model_file $::env(COMPARE_MODEL)
set out $::env(COMPARE_OUT)
set tolerance_ps [expr {[info exists ::env(COMPARE_TOLERANCE_PS)] ? $::env(COMPARE_TOLERANCE_PS) : 2.0}]
file mkdir [file dirname $out]

proc fail {message} {
  puts "compare_views: FAIL $message"
  exit 1
}

foreach path [list $model_file $::env(COMPARE_DB) $::env(COMPARE_SPEF)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# the model as a timer reads it
set libs [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {[catch {read_liberty $model_file} message]} {
  fail "$model_file does not read: $message"
}
if {[get_lib_cells -quiet lsu_$corner/lsu] eq ""} {
  fail "$model_file has no cell lsu in library lsu_$corner"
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

proc model_figures {path load} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set figures {}
  set pin ""
  set type ""
  set axis {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related] && $related ne "clk"} {
      fail "arc of $pin related to $related"
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
      set axis [split [string map {" " ""} $values] ,]
    } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      set keys {setup_rising setup hold_rising hold rising_edge clock_to_output
        min_clock_tree_path insertion_min max_clock_tree_path insertion_max}
      if {![dict exists $keys $type]} {
        continue
      }
      set key [dict get $keys $type]
      set value [expr {[llength $values] == 1 ? [lindex $values 0] : [interpolate $axis $values $load]}]
      if {![dict exists $figures $pin $key] || ($key eq "insertion_min") == ($value < [dict get $figures $pin $key])} {
        dict set figures $pin $key $value
      }
    }
  }
  return $figures
}


set file [open flow/func.sdc]
regexp -line {^set_load (\S+) \[all_outputs\]} [read $file] -> load_ff
close $file
if {[catch {model_figures $model_file $load_ff} model]} {
  fail "$model_file: $model"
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
if {[dict exists $model clk insertion_max]} {
  puts [format "compare_views: %s model clock tree path, min %.1f max %.1f ps" [string toupper $corner] \
    [dict get $model clk insertion_min] [dict get $model clk insertion_max]]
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

# differences
set file [open $out w]
puts $file "port\tfigure\tblock_ps\tblock_ocv_ps\tmodel_ps\tdifference_ps"
set worst {}
set compared 0
set failures 0
dict for {port kinds} $bare {
  dict for {kind value} $kinds {
    set ocv [dict get $with_ocv $port $kind]
    if {$kind eq "clock_to_output_min"} {
      set model_value [expr {[dict exists $model $port clock_to_output] ? [dict get $model $port clock_to_output] : ""}]
    } else {
      set model_value [expr {[dict exists $model $port $kind] ? [dict get $model $port $kind] : ""}]
    }
    if {$value eq "" && $model_value eq ""} {
      continue
    }
    if {$value eq "" || $model_value eq ""} {
      puts $file [format "%s\t%s\t%s\t%s\t%s\tmissing" $port $kind $value $ocv $model_value]
      puts "compare_views: $port $kind is [expr {$value eq "" ? "only in the model" : "missing from the model"}]"
      incr failures
      continue
    }
    set difference [expr {$model_value - $value}]
    puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $port $kind $value $ocv $model_value $difference]
    set ocv_gap [expr {abs($ocv - $value)}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port [expr {[dict exists $worst $kind] ? [lindex [dict get $worst $kind] 2] : 0.0}]]
    }
    dict set worst $kind [lreplace [dict get $worst $kind] 2 2 [expr {max([lindex [dict get $worst $kind] 2], $ocv_gap)}]]
    incr compared
    if {$kind ne "clock_to_output_min" && abs($difference) > $tolerance_ps} {
      incr failures
    }
  }
}
close $file

foreach kind {setup hold clock_to_output clock_to_output_min} {
  if {![dict exists $worst $kind]} {
    fail "no $kind figure at any port"
  }
  lassign [dict get $worst $kind] difference port ocv_gap
  puts [format "compare_views: %s %s, model less block at most %+.2f ps (%s); the derates move the block by up to %.1f ps" \
    [string toupper $corner] $kind $difference $port $ocv_gap]
}
puts "compare_views: $compared figures written to $out"
if {$failures} {
  fail "[file tail $model_file] has $failures port figures more than $tolerance_ps ps from the block or missing"
}
puts "compare_views: PASS [file tail $model_file] within $tolerance_ps ps of the block at [string toupper $corner]"
