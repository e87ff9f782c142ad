# deliberate test bug: the second data macro of the first column is lowered onto the first
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/lsu/place/global.odb"}]
read_db $database

set block [ord::get_db_block]
set lower [$block findInst {data_array.half_column\[0\].way_macro\[0\].bank.macro}]
set upper [$block findInst {data_array.half_column\[0\].way_macro\[1\].bank.macro}]
if {$lower eq "NULL" || $upper eq "NULL"} {
  error "no data macros of half 0, ways 0 and 1"
}
$upper setPlacementStatus PLACED
$upper setLocation [lindex [$upper getLocation] 0] [[$lower getBBox] yMax]
$upper setPlacementStatus FIRM

write_db $database
