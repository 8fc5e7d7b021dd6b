# Scan chains in clock-leaf order, after the clock tree is built.
# The stitch after global placement orders each chain by position, before any clock leaf exists, so
# neighbours in a chain often sit on different leaves and their scan paths take the skew and derate
# of the unshared clock path. Here each chain keeps its flops, its length and its ports, and its
# flops are regrouped so that those of one leaf follow each other; the leaves keep the order in
# which the stitch first reached them, and the flops of one leaf their stitch order.
set block [ord::get_db_block]

proc leaf_order_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}
proc leaf_order_leaf { inst } {
  set clk [$inst findITerm CLK]
  if { $clk == "NULL" || [$clk getNet] == "NULL" } { return "" }
  set d [leaf_order_driver [$clk getNet]]
  if { $d == "" } { return "" }
  return [[$d getInst] getName]
}
# single-input cells that repairs put on scan paths: buffers and inverters
proc leaf_order_passes { inst } {
  expr { [$inst findITerm CLK] == "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
}
# the scan flop whose SI the net reaches, through buffers and inverters, or nothing
proc leaf_order_next { net } {
  set front [list $net]
  set seen {}
  while { [llength $front] } {
    set next {}
    foreach n $front {
      foreach iterm [$n getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } { return $inst }
        if { [leaf_order_passes $inst] && ![dict exists $seen [$inst getName]] } {
          dict set seen [$inst getName] 1
          foreach o [$inst getITerms] {
            if { [$o isOutputSignal] && [$o getNet] != "NULL" } { lappend next [$o getNet] }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set chain 0
set regrouped 0
while { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set members {}
  set head_net ""
  set inst [leaf_order_next [$scan_in getNet]]
  if { $inst != "" } { set head_net [[$inst findITerm SI] getNet] }
  while { $inst != "" } {
    lappend members $inst
    set qn [[$inst findITerm QN] getNet]
    if { $qn == "NULL" } { break }
    set inst [leaf_order_next $qn]
  }
  if { [llength $members] < 2 } {
    utl::info FLW 911 "Scan chain $chain: [llength $members] flops of this level, left as it is."
    incr chain
    continue
  }

  set groups {}
  foreach inst $members {
    dict lappend groups [leaf_order_leaf $inst] $inst
  }
  set ordered {}
  dict for {leaf insts} $groups { lappend ordered {*}$insts }
  if { [string match *first_stage* [[lindex $ordered end] getName]] } {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  set cross 0
  set previous $head_net
  set previous_leaf ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set leaf [leaf_order_leaf $inst]
    if { $previous_leaf != "" && $leaf != $previous_leaf } { incr cross }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  # the scan output follows the new last flop; what led it from the old one is taken out below
  if { $scan_out != "NULL" } {
    $scan_out disconnect
    $scan_out connect $previous
  }
  utl::info FLW 910 "Scan chain $chain: [llength $ordered] flops over [dict size $groups] clock leaves, $cross leaf changes."
  incr regrouped
  incr chain
}
# buffers and inverters that drove only scan-in pins are left without loads, and are taken out
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![leaf_order_passes $inst] } { continue }
    set out ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } { set out [$iterm getNet] }
    }
    if { $out == "" || $out == "NULL" } { continue }
    if { [llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1 } { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set found 1
  }
}
utl::info FLW 913 "Scan chains in clock-leaf order: $regrouped; $removed buffers and inverters without loads taken out."
