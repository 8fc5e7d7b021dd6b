# Each offload-engine and AXI port is wired to one partition pin. It gets a buffer of its own, placed in the
# buffer column in the row of the two pins, so that chip integration sees a cell at every port. The buffers
# and their nets are left alone by the later buffering and repair, since the partitions time the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set buffer_width [$buffer_master getWidth]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

# the row segment beside a partition's edge that holds a pin's height
proc column_row { y partition_box edge } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y < [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    if { ($edge == "west" && [$box xMax] <= [$partition_box xMin]) \
      || ($edge == "east" && [$box xMin] >= [$partition_box xMax]) } {
      return $row
    }
  }
  return ""
}

set buffered 0
set constant 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || ![string match {rx*} $name] && ![string match {axi*} $name] } {
    continue
  }
  # ports that the top ties to a constant keep their tie cell
  set iterms [$net getITerms]
  set partition_pin [lindex $iterms 0]
  if { [llength $iterms] != 1 || [[[$partition_pin getInst] getMaster] getName] ni {rxe_parser rxe_slice} } {
    incr constant
    continue
  }
  set partition [$partition_pin getInst]

  # the row of the partition pin, in the column on the die-edge side of the partition
  set pin_box [$partition_pin getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set partition_box [$partition getBBox]
  set edge [expr { [$pin_box xCenter] < [$partition_box xCenter] ? "west" : "east" }]
  set row [column_row $y $partition_box $edge]
  if { $row == "" } {
    utl::error FLW 906 "No row in the buffer column beside the pin of port $name."
  }
  set row_box [$row getBBox]
  set x [expr { [$row_box xMin] + $tap_width }]
  if { $x + $buffer_width > [$row_box xMax] - $tap_width } {
    utl::error FLW 907 "The buffer column beside port $name is too narrow."
  }

  # port, buffer and partition pin in that order of signal flow
  set base [regsub -all {[\[\]]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  $partition_pin disconnect
  $partition_pin connect $inner
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr buffered
}
global_connect
utl::info FLW 903 "Placed $buffered port buffers in the columns beside the partitions; $constant ports are tied."
