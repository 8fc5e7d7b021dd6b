source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc size_of_master { name } {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# the first number in a hierarchical name, for slice and gearbox indices
proc index_of { name } {
  if { [regexp {(\d+)} $name -> index] } {
    return $index
  }
  return -1
}

set parser {}
set slices {}
set gearbox_rams {}
set sensor {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    rxe_parser { set parser $inst }
    rxe_slice { lappend slices $inst }
    fakeram7_64x256 { lappend gearbox_rams $inst }
    rxe_sensor { set sensor $inst }
  }
}
set slices [lsort -command { apply {{a b} { expr { [index_of [$a getName]] - [index_of [$b getName]] } }} } $slices]

proc floor_to { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc ceil_to { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# edge margins and channels; place_macro puts each block's pins on the top's tracks
set x_grid 0.432
set y_grid 0.048
set edge_margin 1.296

# Every offload-engine and AXI port gets a buffer of its own in a column between the die edge and its
# partition. West of the parser the column's rows hold the two end caps and one buffer.
set halo_x $::env(MACRO_ROWS_HALO_X)
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set tap_width [lindex [size_of_master $::env(TAP_CELL_NAME)] 0]
set buffer_width [lindex [size_of_master $::env(PORT_BUFFER_CELL)] 0]
set rx_column [expr { [ceil_to [expr { $core_x + 2 * $tap_width + $buffer_width + $halo_x }] $x_grid] - $edge_margin }]

# the margin east of the slices holds their port buffer column
set east_margin 4.32
set strip_channel 2.16
set slice_channel 4.32
set band_height 30.24

# parser at the west edge, full height
lassign [size_of $parser] parser_width parser_height
set parser_x [expr { $edge_margin + $rx_column }]
set parser_y [snap [expr { ($die_height - $parser_height) / 2 }] 0.27]
place_macro -macro_name [$parser getName] -location [list $parser_x $parser_y] -orientation R0

# slices on the east edge, 0 to 3 from north to south, with the sensor band between 1 and 2
lassign [size_of [lindex $slices 0]] slice_width slice_height
set slice_x [floor_to [expr { $die_width - $east_margin - $slice_width }] $x_grid]
set middle [expr { $die_height / 2 }]
set band_south [floor_to [expr { $middle - $band_height / 2 }] $y_grid]
set band_north [ceil_to [expr { $middle + $band_height / 2 }] $y_grid]
set slice_ys [list \
  [ceil_to [expr { $band_north + $slice_height + $slice_channel }] $y_grid] \
  $band_north \
  [floor_to [expr { $band_south - $slice_height }] $y_grid] \
  [floor_to [expr { $band_south - 2 * $slice_height - $slice_channel }] $y_grid]]
foreach slice $slices y $slice_ys {
  place_macro -macro_name [$slice getName] -location [list $slice_x $y] -orientation R0
}

# each gearbox's two SRAMs stacked beside its slice, pins facing the strip's logic to the west
set ram_pairs [dict create]
foreach ram [lsort -dictionary [lmap inst $gearbox_rams { $inst getName }]] {
  dict lappend ram_pairs [index_of $ram] $ram
}
if { [dict size $ram_pairs] != 4 } {
  set names [lsort -dictionary [lmap inst $gearbox_rams { $inst getName }]]
  set ram_pairs [dict create 0 [lrange $names 0 1] 1 [lrange $names 2 3] 2 [lrange $names 4 5] \
    3 [lrange $names 6 7]]
}
lassign [size_of [lindex $gearbox_rams 0]] ram_width ram_height
set ram_x [expr { $slice_x - $strip_channel - $ram_width }]
set ram_gap 1.08
foreach index [lsort -integer [dict keys $ram_pairs]] y [lrange $slice_ys 0 3] {
  set center [expr { $y + $slice_height / 2 }]
  set north_y [snap [expr { $center + $ram_gap / 2 }] $y_grid]
  set south_y [snap [expr { $center - $ram_gap / 2 - $ram_height }] $y_grid]
  lassign [dict get $ram_pairs $index] first second
  place_macro -macro_name $first -location [list $ram_x $north_y] -orientation R0
  place_macro -macro_name $second -location [list $ram_x $south_y] -orientation R0
}

# sensor centred at 60% of the width and half the height, M5 pins on their tracks
lassign [size_of $sensor] sensor_width sensor_height
set sensor_x [snap [expr { 0.6 * $die_width - $sensor_width / 2 }] 0.048]
set sensor_y [snap [expr { 0.5 * $die_height - $sensor_height / 2 }] 0.001]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# keep-out ring round the sensor: no cells, no rows, and no routing on M1 to M4
set ring 5.0
set ring_box [list [expr { round(($sensor_x - $ring) * $dbu) }] [expr { round(($sensor_y - $ring) * $dbu) }] \
  [expr { round(($sensor_x + $sensor_width + $ring) * $dbu) }] \
  [expr { round(($sensor_y + $sensor_height + $ring) * $dbu) }]]
set keep_out [odb::dbBlockage_create $block {*}$ring_box]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$ring_box
}
odb::dbBox_create $sensor [expr { round($ring * $dbu) }] [expr { round($ring * $dbu) }] \
  [expr { round($ring * $dbu) }] [expr { round($ring * $dbu) }]

# The band east of the ring gets a soft blockage, because the wires of logic placed there would have to pass
# the sensor on M5 and M6 in the 1 um left beside the ring. Legalization and the clock tree may still use it.
set band_east [odb::dbBlockage_create $block [lindex $ring_box 2] \
  [expr { round($band_south * $dbu) }] [expr { round($slice_x * $dbu) + [[[lindex $slices 0] getMaster] getWidth] }] \
  [expr { round($band_north * $dbu) }]]
$band_east setSoft

# margins and channels east of the strip
# The placer put a slice's command stage into the margin over slice 0 or into the channel over slice 1,
# and the stage's outputs then turned back west and down the channel beside the gearbox SRAMs to the
# slice's pins. Those corners overflowed at global route or left 537 ps edges on the command pins, so
# rows are cut out of the margins and channels east of the strip, which keep their tracks for wires.
# The band keeps its rows for the clock entry.
set margin_west [expr { round(($slice_x - $strip_channel) * $dbu) }]
set margin_east [expr { round($slice_x * $dbu) + [[[lindex $slices 0] getMaster] getWidth] }]
set band_rows [list [expr { round($band_south * $dbu) }] [expr { round($band_north * $dbu) }]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { ([$box yMin] >= [lindex $band_rows 0] && [$box yMax] <= [lindex $band_rows 1]) ||
       [$box xMax] <= $margin_west || [$box xMin] >= $margin_east } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_west [$box xMin]
  set row_east [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr { ($margin_west - $row_west) / $site_width }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr { $row_west + (($margin_east - $row_west + $site_width - 1) / $site_width) * $site_width }]
  set east_sites [expr { ($row_east - $east_start) / $site_width }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "floorplan: $cut rows cut east of the strip"

foreach inst [concat $parser $slices $gearbox_rams $sensor] {
  $inst setPlacementStatus FIRM
}

# AXI ports sit on the die edge beside their slice's pins, and the offload-engine ports beside the parser
# pins of the same name, so that each port buffer stands in its column in the row of both pins
set west_names {}
set east_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match rx* $name] } {
    set box [[$parser findITerm $name] getBBox]
    lappend west_names [list $name [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || ![string match axi* $name] } {
    continue
  }
  # awvalid and wvalid reach their port through the reset gate, so their slice pin is one cell back
  set iterms [$net getITerms]
  if { [regexp {^axi[0-9]_(aw|w)valid$} $name] && [llength $iterms] == 1 } {
    set gate [[lindex $iterms 0] getInst]
    set iterms {}
    foreach input [$gate getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend iterms {*}[[$input getNet] getITerms]
      }
    }
  }
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getName] == "rxe_slice" } {
      set box [$iterm getBBox]
      lappend east_names [list $name [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
      break
    }
  }
}
foreach entry $west_names {
  lassign $entry name y
  place_edge_pins west $y $y M4 [list $name]
}
foreach entry $east_names {
  lassign $entry name y
  place_edge_pins east $y $y M4 [list $name]
}

# clock entry on the east edge at mid-height, in the sensor band
place_edge_pins east $middle $middle M6 clk

# command, status, reset and scan on the north edge over the strip
set strip_west [expr { $parser_x + $parser_width + $strip_channel }]
set strip_east [expr { $slice_x - $strip_channel }]
place_edge_pins north [expr { $strip_west + 0.5 }] [expr { $strip_east - 0.5 }] M5 \
  [concat [port_names scan_in*] rst_n cmd_valid cmd_ready [port_names cmd_data*] sts_valid sts_ready \
    [port_names sts_data*] scan_en [port_names scan_out*]]
