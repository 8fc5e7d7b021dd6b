# ports wired straight to a partition pin a few um away are buffered inside the partition, so the top adds no
# buffer of its own; long port nets (scan, reset) keep theirs
set block [ord::get_db_block]
set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 \
    || [[[[lindex $iterms 0] getInst] getMaster] getName] ni {rxe_parser rxe_slice} } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set partition_pin [[lindex $iterms 0] getBBox]
  set distance [expr { abs([$pin xCenter] - [$partition_pin xCenter]) \
    + abs([$pin yCenter] - [$partition_pin yCenter]) }]
  if { $distance <= $reach } {
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
}
utl::info FLW 903 "$kept ports wired straight to partition pins beside them are left unbuffered."
