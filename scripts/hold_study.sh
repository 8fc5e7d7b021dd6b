#!/usr/bin/env bash
# usage: scripts/hold_study.sh LEVEL DEF SPEF [REPORT_DIR]
# Classes the hold buffers of a routed layout by the pins their paths end at, and compares the clock
# leaves of the registers on each scan-in path, at FF in the func mode (scripts/hold_study.tcl).
# A study, not a check: it exits 0 when the report is written and 2 when an input or the report is
# missing.
set -u
level=${1:?level}
def=${2:?def}
spef=${3:?spef}
out=${4:-$(dirname "$def")/hold_study}
build=${BUILD:-build}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
openroad=${OPENROAD:-openroad}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
  lefs="$lefs $platform/lef/$macro.lef"
done
lefs="$lefs $root/views/sensor/rxe_sensor.lef"
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz"
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz"
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz"
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib"
  libs="$libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz"
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib"
libs="$libs $platform/lib/NLDM/fakeram7_64x256.lib $root/views/sensor/rxe_sensor_FF.lib"
if [ "$level" = rxe_top ]; then
  lefs="$lefs $build/views/rxe_parser.lef $build/views/rxe_slice.lef"
  libs="$libs $build/views/rxe_parser_fast.lib $build/views/rxe_slice_fast.lib"
fi

missing=0
for file in "$def" "$spef" $lefs $libs "$root/constraints/$level.sdc"; do
  if [ ! -r "$file" ]; then
    echo "hold study: no file $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 2

mkdir -p "$out"
rm -f "$out"/*
env STUDY_LEFS="$lefs" STUDY_LIBS="$libs" STUDY_DEF="$def" STUDY_SPEF="$spef" \
  STUDY_SDC="$root/constraints/$level.sdc" STUDY_REPORT="$out/FF_func.rpt" \
  "$openroad" -no_init -threads 4 -exit "$here/hold_study.tcl" > "$out/FF_func.log" 2>&1
if ! grep -q '^result done' "$out/FF_func.rpt" 2>/dev/null; then
  echo "hold study: no result in $out/FF_func.rpt, see $out/FF_func.log"
  exit 2
fi
grep -v '^result' "$out/FF_func.rpt"
