#!/usr/bin/env bash
# usage: scripts/placed_slack.sh REPORT
# Reads the setup WNS and TNS of a placement report. Exits 0 when no path
# fails, 1 on negative slack and 2 when the report or its figures are missing.
set -u
report=${1:?report}

if [ ! -r "$report" ]; then
  echo "slack: no report $report"
  exit 2
fi

wns=$(awk '$1 == "wns" && $2 == "max" { value = $3 } END { print value }' "$report")
tns=$(awk '$1 == "tns" && $2 == "max" { value = $3 } END { print value }' "$report")
number='^-?[0-9]+(\.[0-9]+)?$'
if ! [[ $wns =~ $number && $tns =~ $number ]]; then
  echo "slack: no WNS or TNS figure in $report"
  exit 2
fi

echo "slack: WNS $wns ps, TNS $tns ps at placement"
awk -v wns="$wns" 'BEGIN { exit (wns < 0) ? 1 : 0 }'
