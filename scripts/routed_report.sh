#!/usr/bin/env bash
# usage: scripts/routed_report.sh LEVEL FLOW_WORK [--selftest DIR]
# Reads the router's violations, the flow's routed-net check and the setup and
# hold slack of the finish report of one level, from the flow's work folder
# (build/LEVEL/orfs). Exits 0 when all are clean, 1 when one is not and 2 when
# a figure can't be read. --selftest runs it on spoiled copies in DIR, each of
# which must fail.
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL FLOW_WORK [--selftest DIR]" >&2
  exit 2
fi
level=$1
work=$2
mode=${3:-}
number='^-?[0-9]+(\.[0-9]+)?$'

check() {
  local reports=$1/reports/asap7/$level/base logs=$1/logs/asap7/$level/base
  local unread=0 failed=0 markers violations routed setup hold

  # the router's last report and its last iteration
  if [ -r "$reports/5_route_drc.rpt" ]; then
    markers=$(grep -c '^violation type:' "$reports/5_route_drc.rpt")
  else
    echo "routed $level: no report $reports/5_route_drc.rpt"
    unread=1
  fi
  violations=$(awk '/Number of violations =/ { value = $NF } END { sub(/\.$/, "", value); print value }' \
    "$logs/5_2_route.log" 2> /dev/null)
  if ! [[ $violations =~ $number ]]; then
    echo "routed $level: no violation count in $logs/5_2_route.log"
    unread=1
  elif [ "$violations" != 0 ] || [ "${markers:-0}" != 0 ]; then
    failed=1
  fi

  # The flow stops with an error when a net is left unrouted, and reports the area only after that check.
  if grep -q 'unrouted nets' "$logs/5_2_route.log" 2> /dev/null; then
    routed=no
    failed=1
  elif grep -q '^Design area' "$logs/5_2_route.log" 2> /dev/null; then
    routed=yes
  else
    echo "routed $level: no routed-net check in $logs/5_2_route.log"
    unread=1
  fi

  # worst slack of the finish stage, setup at the slow corner and hold at the fast one
  read -r setup hold <<< "$(python3 -c 'import json, sys
metrics = json.load(open(sys.argv[1]))
print(metrics["finish__timing__setup__ws"], metrics["finish__timing__hold__ws"])' "$logs/6_report.json" 2> /dev/null)"
  if ! [[ ${setup:-} =~ $number && ${hold:-} =~ $number ]]; then
    echo "routed $level: no worst slack in $logs/6_report.json"
    unread=1
  elif awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit (setup < 0 || hold < 0) ? 0 : 1 }'; then
    failed=1
  fi

  echo "routed $level: ${violations:-?} violations (${markers:-?} in the report), all nets routed: ${routed:-?}," \
    "setup ${setup:-?} ps, hold ${hold:-?} ps"
  [ $unread = 0 ] || return 2
  [ $failed = 0 ] || return 1
}

case "$mode" in
  "")
    check "$work"
    ;;
  --selftest)
    out=${4:?selftest folder}
    check "$work"
    status=$?
    if [ $status != 0 ]; then
      echo "selftest: the level itself does not pass, so it cannot be spoiled"
      exit 1
    fi

    # one spoiled copy of the four inputs for each case, with the exit expected of it
    spoil() {
      local name=$1
      rm -rf "$out/$name"
      mkdir -p "$out/$name/reports/asap7/$level/base" "$out/$name/logs/asap7/$level/base"
      cp "$work/reports/asap7/$level/base/5_route_drc.rpt" "$out/$name/reports/asap7/$level/base/"
      cp "$work/logs/asap7/$level/base/"{5_2_route.log,6_report.json} "$out/$name/logs/asap7/$level/base/"
      reports=$out/$name/reports/asap7/$level/base
      logs=$out/$name/logs/asap7/$level/base
    }
    missed=0
    expect() {
      local name=$1 expected=$2 status
      check "$out/$name" > "$out/$name.log"
      status=$?
      if [ $status = "$expected" ]; then
        echo "$name: exit $status, $(tail -n 1 "$out/$name.log")"
      else
        echo "$name: expected exit $expected, got $status"
        cat "$out/$name.log"
        missed=1
      fi
    }

    spoil marker
    printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' \
      >> "$reports/5_route_drc.rpt"
    expect marker 1
    spoil count
    echo '[INFO DRT-0199]   Number of violations = 3.' >> "$logs/5_2_route.log"
    expect count 1
    spoil unrouted
    sed -i '/^Design area/d' "$logs/5_2_route.log"
    echo 'Error: detail_route.tcl, 78 Design has unrouted nets.' >> "$logs/5_2_route.log"
    expect unrouted 1
    spoil setup
    sed -i 's/"finish__timing__setup__ws": [^,}]*/"finish__timing__setup__ws": -0.5/' "$logs/6_report.json"
    expect setup 1
    spoil hold
    sed -i 's/"finish__timing__hold__ws": [^,}]*/"finish__timing__hold__ws": -0.5/' "$logs/6_report.json"
    expect hold 1
    spoil no_report
    rm "$reports/5_route_drc.rpt"
    expect no_report 2
    spoil no_slack
    sed -i '/"finish__timing__hold__ws"/d' "$logs/6_report.json"
    expect no_slack 2
    spoil cut_log
    grep -v 'Number of violations\|^Design area' "$work/logs/asap7/$level/base/5_2_route.log" > "$logs/5_2_route.log"
    expect cut_log 2
    exit $missed
    ;;
  *)
    echo "usage: $0 LEVEL FLOW_WORK [--selftest DIR]" >&2
    exit 2
    ;;
esac
