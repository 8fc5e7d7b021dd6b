set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu }]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

# one block at mid-height, banks 0 and 1 west and 2 and 3 east, flush with the core edges and facing a
# shared pin channel
set bank_width 16.72
set bank_height 42.0
set row_gap 2.16
set rows [list [snap [expr { $middle + $row_gap / 2 }] 2.16] \
  [snap [expr { $middle - $row_gap / 2 - $bank_height }] 2.16]]
foreach bank $banks index {0 1 2 3} {
  set y [lindex $rows [expr { $index % 2 }]]
  if { $index < 2 } {
    place_macro -macro_name $bank -location [list $core_west $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list [expr { $core_east - $bank_width }] $y] \
      -orientation R0
  }
}
