#!/usr/bin/env bash
# usage: scripts/check_clock_slew.sh LEVEL DEF SPEF [REPORT_DIR]
# Reads the slew at every pin of the clock tree of a routed layout at SS, TT and FF in the func and
# shift modes. Exits 0 when no pin is over the limit, 1 when one is, and 2 when an input or a report
# is missing. CHECK_LIMIT (ps) replaces the limits for every pin at every corner.
set -u
level=${1:?level}
def=${2:?def}
spef=${3:?spef}
out=${4:-$(dirname "$def")/clock_slew}
build=${BUILD:-build}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
openroad=${OPENROAD:-openroad}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

# sign-off's limit at register clock pins at the typical corner
typical_limit=60

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
  lefs="$lefs $platform/lef/$macro.lef"
done
lefs="$lefs $root/views/sensor/rxe_sensor.lef"

libraries() {
  local corner=$1 name=$2 vt
  for vt in LVT RVT SLVT; do
    echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    echo "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  done
  echo "$platform/lib/NLDM/fakeram_256x64.lib"
  echo "$platform/lib/NLDM/fakeram_256x128.lib"
  echo "$platform/lib/NLDM/fakeram7_64x256.lib"
  echo "$root/views/sensor/rxe_sensor_$corner.lib"
  if [ "$level" = rxe_top ]; then
    echo "$build/views/rxe_parser_$name.lib"
    echo "$build/views/rxe_slice_$name.lib"
  fi
}

if [ "$level" = rxe_top ]; then
  lefs="$lefs $build/views/rxe_parser.lef $build/views/rxe_slice.lef"
fi

missing=0
for file in "$def" "$spef" $lefs $(libraries SS slow) $(libraries TT typical) $(libraries FF fast) \
  "$root/constraints/$level.sdc" "$root/constraints/${level}_shift.sdc"; do
  if [ ! -r "$file" ]; then
    echo "clock slew: no file $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 2

mkdir -p "$out"
rm -f "$out"/*
# the three corners side by side, each mode in turn
pids=()
for corner in SS:slow TT:typical FF:fast; do
  (
    for mode in func shift; do
      sdc=$root/constraints/$level.sdc
      [ $mode = shift ] && sdc=$root/constraints/${level}_shift.sdc
      env CHECK_LEFS="$lefs" CHECK_LIBS="$(libraries "${corner%:*}" "${corner#*:}" | tr '\n' ' ')" \
        CHECK_DEF="$def" CHECK_SPEF="$spef" CHECK_SDC="$sdc" CHECK_CORNER="${corner%:*}" \
        CHECK_TYPICAL_LIMIT=$typical_limit CHECK_REPORT="$out/${corner%:*}_$mode.rpt" \
        "$openroad" -no_init -threads 1 -exit "$here/check_clock_slew.tcl" \
        > "$out/${corner%:*}_$mode.log" 2>&1
    done
  ) &
  pids+=($!)
done
wait "${pids[@]}"

status=0
for corner in SS TT FF; do
  for mode in func shift; do
    report=$out/${corner}_$mode.rpt
    result=$(awk '$1 == "result" { print $2 }' "$report" 2>/dev/null)
    if [ "$result" != PASS ] && [ "$result" != FAIL ]; then
      echo "clock slew: no result in $report, see $out/${corner}_$mode.log"
      status=2
      continue
    fi
    echo "clock slew $corner $mode: $(awk '$1 == "pins"' "$report")"
    grep '^over' "$report" | head -n 5
    if [ "$result" = FAIL ] && [ $status = 0 ]; then
      status=1
    fi
  done
done
exit $status
