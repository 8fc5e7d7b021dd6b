#!/usr/bin/env bash
# usage: scripts/ungated_liberty.sh LIBERTY OUT
# OpenSTA passes no edge through the kit's clock gates while a condition on the clock arc holds (ENA or SE at
# 1, as in shift), which leaves their registers unclocked. The copy drops that condition from the gates' clock
# arcs, and the script fails when it finds none to drop.
set -u
in=${1:?liberty}
out=${2:?out}
mkdir -p "$(dirname "$out")"
awk '
  /timing_type : combinational/ { arc = 1; print; next }
  arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; arc = 0; next }
  { arc = 0; print }
  END { if (!dropped) exit 1 }' "$in" > "$out" || {
  echo "ungated liberty: no clock-gate condition found in $in"
  exit 1
}
