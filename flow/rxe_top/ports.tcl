# Each offload-engine and AXI port is wired to one partition pin, and awvalid and wvalid through their reset
# gate. A port gets a buffer of its own, placed in the buffer column in the row of the two pins with the gate
# beside it, so that chip integration sees a buffer at every port. These cells and their nets are left alone
# by the later buffering and repair, since the partitions time the rest.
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
set gated 0
set constant 0
set reset_gates {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || ![string match {rx*} $name] && ![string match {axi*} $name] } {
    continue
  }
  # ports that the top ties to a constant keep their tie cell
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    incr constant
    continue
  }
  set partition_pin [lindex $iterms 0]
  set gated_port [regexp {^axi[0-9]_(aw|w)valid$} $name]
  if { !$gated_port && [[[$partition_pin getInst] getMaster] getName] ni {rxe_parser rxe_slice} } {
    incr constant
    continue
  }

  # awvalid and wvalid pass the reset gate
  set gate ""
  if { $gated_port } {
    set gate_output $partition_pin
    set gate [$partition_pin getInst]
    set partition_pin ""
    foreach input [$gate getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if { [[[$iterm getInst] getMaster] getName] == "rxe_slice" } {
          set partition_pin $iterm
        }
      }
    }
    if { $partition_pin == "" } {
      utl::error FLW 908 "Port $name is driven by [$gate getName], which no slice pin feeds."
    }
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
  set width $buffer_width
  if { $gate != "" } {
    set width [expr { $width + [[$gate getMaster] getWidth] }]
  }
  if { $x + $width > [$row_box xMax] - $tap_width } {
    utl::error FLW 907 "The buffer column beside port $name is too narrow."
  }

  # the reset gate beside the slice pin, and its port buffer on the die-edge side of it
  set port_pin $partition_pin
  if { $gate != "" } {
    $gate setOrient [$row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
    [$partition_pin getNet] setDoNotTouch 1
    set x [expr { $x + [[$gate getMaster] getWidth] }]
    set port_pin $gate_output
    dict set reset_gates [$gate getName] $name
    incr gated
  }

  # port, buffer and the partition pin or gate in that order of signal flow
  set base [regsub -all {[\[\]]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  $port_pin disconnect
  $port_pin connect $inner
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
  if { $gate != "" } {
    $gate setDoNotTouch 1
  }
  incr buffered
}
utl::info FLW 903 "Placed $buffered port buffers and $gated reset gates in the columns beside the partitions; $constant ports are tied."

# the rst_n tree to the reset gates, and the router's layers for its nets
source $::env(FLOW_LEVEL)/reset_tree.tcl
if { [info exists ::env(RESET_TREE_ROUTING_TCL)] } {
  source $::env(RESET_TREE_ROUTING_TCL)
}
global_connect
