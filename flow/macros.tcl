source flow/load.tcl
open_stage floorplan/floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# copies by the index in their hierarchical name, for example tag_array.tag_copy\[1\].bank.macro, in which
# the database keeps the escapes of the flat netlist
proc by_copy {insts pattern} {
  set copies {}
  foreach inst $insts {
    if {![regexp [string cat $pattern {\\?\[(\d+)\\?\]}] [$inst getName] -> copy]} {
      error "cannot read the copy from [$inst getName]"
    }
    dict set copies $copy $inst
  }
  return [lmap copy [lsort -integer [dict keys $copies]] {dict get $copies $copy}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# data field: 16 macros, one per way and half
set data [instances_of fakeram_256x64]
if {[llength $data] != 16} {
  error "expected 16 fakeram_256x64 data macros, found [llength $data]"
}
set by_half_way [dict create]
foreach inst $data {
  if {![regexp {half_column\\?\[(\d+)\\?\]\.way_macro\\?\[(\d+)\\?\]} [$inst getName] -> half way] || $half > 1 || $way > 7} {
    error "cannot read half and way from [$inst getName]"
  }
  dict set by_half_way $half $way $inst
}

# four columns in the east 55% of the core
# even half in columns 0 and 1, odd half in columns 2 and 3. Each half's pair faces across its own channel,
# so its western column is mirrored and its pins face east. The two halves meet back to back.
lassign [size_of [lindex $data 0]] data_width data_height
set channel 20.0
# Stacked macros stand 12 M4 pitches apart. A data macro's lowest pin lies 48 nm above its edge, and the macro
# below is one wide M4 obstruction, which wants 72 nm to any wire, so abutted macros leave that pin unreachable.
set stack_gap 0.576
set field_left [expr {$core_left + 0.45 * ($core_right - $core_left)}]
set field_right [expr {$field_left + 4 * $data_width + 2 * $channel}]
set field_height [expr {4 * $data_height + 3 * $stack_gap}]
set field_bottom [expr {$core_bottom + ($core_top - $core_bottom - $field_height) / 2}]
if {$field_right > $core_right - 10 || $field_bottom < $core_bottom} {
  error "the data field does not fit the core"
}
set column_left [list \
  $field_left \
  [expr {$field_left + $data_width + $channel}] \
  [expr {$field_left + 2 * $data_width + $channel}] \
  [expr {$field_left + 3 * $data_width + 2 * $channel}]]
foreach half {0 1} {
  for {set way 0} {$way < 8} {incr way} {
    set column [expr {2 * $half + $way / 4}]
    set row [expr {$way % 4}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    put [dict get $by_half_way $half $way] [lindex $column_left $column] \
      [expr {$field_bottom + $row * ($data_height + $stack_gap)}] $orientation
  }
}

# tag copies side by side at the north edge of the west region
# copy 0 faces west into the region, copy 1 is mirrored to face east across a channel to the data field.
set tags [by_copy [instances_of fakeram7_64x256] tag_copy]
if {[llength $tags] != 2} {
  error "expected 2 fakeram7_64x256 tag macros, found [llength $tags]"
}
lassign [size_of [lindex $tags 0]] tag_width tag_height
# one M4 pitch below the edge, since the macro is snapped to the pin tracks
set tag_bottom [expr {$core_top - $tag_height - 0.048}]
put [lindex $tags 1] [expr {$field_left - $channel - $tag_width}] $tag_bottom MY
put [lindex $tags 0] [expr {$field_left - $channel - 2 * $tag_width}] $tag_bottom R0

# predictor copies near the issue registers, pins facing the west edge
set predictors [by_copy [instances_of fakeram7_256x32] mdp_copy]
if {[llength $predictors] != 2} {
  error "expected 2 fakeram7_256x32 predictor macros, found [llength $predictors]"
}
lassign [size_of [lindex $predictors 0]] predictor_width predictor_height
set predictor_left [expr {$core_left + 24.0}]
set middle [expr {($core_bottom + $core_top) / 2}]
set gap 6.0
put [lindex $predictors 0] $predictor_left [expr {$middle - $gap / 2 - $predictor_height}] R0
put [lindex $predictors 1] $predictor_left [expr {$middle + $gap / 2}] R0

# every macro inside the core, none overlapping another
set placed [concat $data $tags $predictors]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set a [[lindex $placed $i] getBBox]
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
    }
  }
}

write_db $build/floorplan/macros.odb
