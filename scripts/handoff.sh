#!/usr/bin/env bash
# usage: scripts/handoff.sh LEVEL OUT_DIR
# Writes the hand-off views of one level from its final layout into OUT_DIR, with the sessions' logs in
# OUT_DIR/../logs/LEVEL. Exits 2 when an input is missing and 1 when a step fails.
set -u
level=${1:?level}
out=${2:?out}
build=${BUILD:-build}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
threads=${THREADS:-2}
views=${VIEWS:-$build/views}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
logs=$(dirname "$out")/logs/$level

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
  lefs="$lefs $platform/lef/$macro.lef"
done
lefs="$lefs $root/views/sensor/rxe_sensor.lef"
if [ "$level" = rxe_top ]; then
  lefs="$lefs $views/rxe_parser.lef $views/rxe_slice.lef"
fi

# libraries of the level at one corner, cells first and macros last
libraries() {
  local corner=$1 name=$2 vt
  for vt in LVT RVT SLVT; do
    echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    echo "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  done
  case $level in
    rxe_parser)
      echo "$platform/lib/NLDM/fakeram_256x64.lib" ;;
    rxe_slice)
      echo "$platform/lib/NLDM/fakeram_256x64.lib"
      echo "$platform/lib/NLDM/fakeram_256x128.lib" ;;
    rxe_top)
      echo "$platform/lib/NLDM/fakeram7_64x256.lib"
      echo "$root/views/sensor/rxe_sensor_$corner.lib"
      echo "$views/rxe_parser_$name.lib"
      echo "$views/rxe_slice_$name.lib" ;;
  esac
}

# inputs
inputs="$build/$level/final.def $build/$level/final.v $build/$level/final.gds $build/$level/final.spef $lefs"
inputs="$inputs $(libraries SS slow) $(libraries TT typical) $(libraries FF fast)"
inputs="$inputs $root/constraints/$level.sdc $root/constraints/${level}_shift.sdc $root/constraints/budgets.tcl"
inputs="$inputs ${VIEW_DB:?VIEW_DB names the final database of the level}"
[ "$level" = rxe_top ] && inputs="$inputs $root/views/sensor/rxe_sensor_model.sv"
missing=0
for file in $inputs; do
  if [ ! -r "$file" ]; then
    echo "handoff: no file $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 2

rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"

# layout and netlist
# The top's final GDS already holds the partitions' GDS and the sensor's abstract, which the flow merges in.
cp "$build/$level/final.gds" "$out/$level.gds"
cp "$build/$level/final.v" "$out/$level.v"

# The kit's extraction rules hold one process corner, so each corner gets the same extraction.
for corner in SS TT FF; do
  cp "$build/$level/final.spef" "$out/${level}_$corner.spef"
done

# abstract and timing views, one corner a session, as the partitions' views for the top are written
for corner in SS:slow TT:typical FF:fast; do
  lef=
  [ "${corner%:*}" = SS ] && lef="VIEW_LEF=$out/$level.lef"
  env VIEW_DB="$VIEW_DB" $lef VIEW_SDC="$root/constraints/$level.sdc" FLOW_COMMON="$root/flow/common" \
    PLATFORM_DIR="$platform" VIEW_NAME="${level}_${corner#*:}" VIEW_PROPAGATED=1 VIEW_SPEF="$build/$level/final.spef" \
    VIEW_LIBS="$(libraries "${corner%:*}" "${corner#*:}" | tr '\n' ' ')" VIEW_LIB="$out/${level}_${corner%:*}.lib" \
    "${VIEW_EXE:?VIEW_EXE names the program that writes the views}" -exit "$root/flow/common/views.tcl" \
    > "$logs/views_${corner%:*}.log" 2>&1
  if [ $? != 0 ] || [ ! -s "$out/${level}_${corner%:*}.lib" ]; then
    echo "handoff: the $level view at ${corner%:*} was not written, see $logs/views_${corner%:*}.log"
    exit 1
  fi
done

# sensor views from their generator, with the behavioural model
if [ "$level" = rxe_top ]; then
  "$python" "$root/scripts/sensor_views.py" --out "$out/sensor" > "$logs/sensor.log" 2>&1 || {
    echo "handoff: the sensor views were not written, see $logs/sensor.log"
    exit 1
  }
  cp "$root/views/sensor/rxe_sensor_model.sv" "$out/sensor/"
fi

# The timer reads the clock gates' cells without the condition that stops their clock in shift.
ungated() {
  local corner=$1 name=$2 lib
  for lib in $(libraries "$corner" "$name"); do
    case $lib in
      */asap7sc7p5t_SEQ_*) echo "$logs/liberty/$(basename "$lib")" ;;
      *) echo "$lib" ;;
    esac
  done
}
for lib in $(libraries SS slow) $(libraries TT typical) $(libraries FF fast); do
  case $lib in
    */asap7sc7p5t_SEQ_*) "$here/ungated_liberty.sh" "$lib" "$logs/liberty/$(basename "$lib")" || exit 1 ;;
  esac
done

# constraints by mode at each corner, one session each
sdc_session() {
  local mode=$1 corner=$2 name=$3 suffix=
  [ "$mode" = shift ] && suffix=_shift
  env HANDOFF_LEFS="$lefs" HANDOFF_LIBS="$(ungated "$corner" "$name" | tr '\n' ' ')" \
    HANDOFF_DEF="$build/$level/final.def" HANDOFF_SPEF="$build/$level/final.spef" \
    HANDOFF_SDC="$root/constraints/$level$suffix.sdc" HANDOFF_CORNER="$corner" HANDOFF_TOP="$level" \
    HANDOFF_OUT="$out/${level}_${mode}_$corner.sdc" HANDOFF_FIGURES="$logs/${mode}_$corner.figures" \
    "$openroad" -no_init -threads 1 -exit "$here/handoff_sdc.tcl" > "$logs/sdc_${mode}_$corner.log" 2>&1
}
running=0
for mode in func shift; do
  for corner in SS:slow TT:typical FF:fast; do
    sdc_session $mode "${corner%:*}" "${corner#*:}" &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
failed=0
for mode in func shift; do
  for corner in SS TT FF; do
    if [ ! -s "$out/${level}_${mode}_$corner.sdc" ] || [ ! -s "$logs/${mode}_$corner.figures" ]; then
      echo "handoff: no $mode constraints at $corner for $level, see $logs/sdc_${mode}_$corner.log"
      grep -m 3 -E '^Error|^\[ERROR' "$logs/sdc_${mode}_$corner.log"
      failed=1
    fi
  done
done
[ $failed = 0 ] || exit 1

echo "handoff: $level in $out ($(du -sh "$out" | cut -f1))"
