set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

set walls {}
set context {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeram_256x128" } {
    lappend walls $inst
  } elseif { $master == "fakeram_256x64" } {
    set context $inst
  }
}

# the command state is written from the command port, so it faces the west pins
set command [lsearch -inline -glob [lmap inst $walls { $inst getName }] *command*]
set parks [lsort [lmap inst $walls { if { [$inst getName] == $command } continue; $inst getName }]]

# walls in the west of the slice, bottom edges on a 2.16 um grid so that their M4 pins meet the tracks
set west_strip 6.48
set back_gap 1.08
set pin_channel 6.48
set wall_width 16.72

set x $west_strip
place_macro -macro_name $command -location [list $x [snap [expr { ($height - 84.0) / 2 }] 2.16]] \
  -orientation R0
set x [expr { $x + $wall_width + $back_gap }]
place_macro -macro_name [$context getName] \
  -location [list $x [snap [expr { ($height - 42.0) / 2 }] 2.16]] -orientation MY
foreach park $parks {
  set x [expr { $x + $wall_width + $pin_channel }]
  place_macro -macro_name $park -location [list $x [snap [expr { ($height - 84.0) / 2 }] 2.16]] \
    -orientation MY
}
