#!/bin/bash
set -e
if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL DEF [--spoil CHECK | --selftest]" >&2
  exit 2
fi
level=$1
def=$2
mode=$3
root=$(cd "$(dirname "$0")/.." && pwd)

checks_partition="utilization pins orientation chains layers"
checks_top="channels sensor ring ring_wire pins buffers orientation chains layers"

# the flow's own values of its settings
settings=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" \
  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER)
value() {
  echo "$settings" | sed -n "s/^$1: *//p"
}
export LEVEL=$level DEF=$def
export LEFS="$(value TECH_LEF) $(value SC_LEF) $(value ADDITIONAL_LEFS)"
export SETTINGS="MAX_ROUTING_LAYER $(value MAX_ROUTING_LAYER) MIN_ROUTING_LAYER $(value MIN_ROUTING_LAYER)"

run() {
  openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_floorplan.tcl" 2>&1 \
    | grep -E "^(PASS|FAIL|SKIP|check_floorplan|Error|\[ERROR)"
}

case "$mode" in
  "")
    # appending, since tee would otherwise truncate a log file that stderr is
    run | tee -a /dev/stderr | grep -q "all checks passed"
    ;;
  --spoil)
    SPOIL=$4 run
    ;;
  --selftest)
    # every check must fail on the input that was spoiled for it
    missed=0
    [ "$level" = rxe_top ] && checks=$checks_top || checks=$checks_partition
    for check in $checks; do
      result=$(SPOIL=$check run | grep "^FAIL ${check%%_*}:" || true)
      if [ -n "$result" ]; then
        echo "spoiled $check: $result"
      else
        echo "spoiled $check: NOT CAUGHT"
        missed=1
      fi
    done
    exit $missed
    ;;
esac
