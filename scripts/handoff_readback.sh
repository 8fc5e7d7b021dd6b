#!/usr/bin/env bash
# usage: scripts/handoff_readback.sh HANDOFF_DIR
# Reads every level's hand-off files back into the timer, one mode and corner a session, and writes
# HANDOFF_DIR/readback.txt. Exits 0 when every level reads back clean, 1 when one does not, and 2 when a
# file is missing.
set -u
dir=${1:?handoff folder}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
sta=${STA:-sta}
python=${PYTHON:-python3}
threads=${THREADS:-2}
here=$(cd "$(dirname "$0")" && pwd)
levels=${READBACK_LEVELS:-rxe_parser rxe_slice rxe_top}
work=$dir/logs/readback
# slack may differ from the project's constraints by rounding alone, in ps
tolerance=0.01

# The reset pin is asynchronous. The constraints bound it by a maximum delay alone, so the port has no input
# delay and the synchronizer's first stage no clocked path. No other finding of check_setup is accepted.
documented="rxe_top:rst_n rxe_top:u_reset_sync.u_sync.first_stage\$_DFF_P_/D"

# files of each level
files() {
  local level=$1 corner mode
  echo "$level/$level.gds $level/$level.lef $level/$level.v"
  for corner in SS TT FF; do
    echo "$level/${level}_$corner.lib $level/${level}_$corner.spef"
    for mode in func shift; do
      echo "$level/${level}_${mode}_$corner.sdc"
    done
  done
  if [ "$level" = rxe_top ]; then
    echo "rxe_top/sensor/rxe_sensor.lef rxe_top/sensor/rxe_sensor.gds rxe_top/sensor/rxe_sensor_model.sv"
    for corner in SS TT FF; do
      echo "rxe_top/sensor/rxe_sensor_$corner.lib"
    done
  fi
}

# libraries at one corner, as integration reads them
libraries() {
  local level=$1 corner=$2 vt
  for vt in LVT RVT SLVT; do
    echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$work/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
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
      echo "$dir/rxe_top/sensor/rxe_sensor_$corner.lib"
      echo "$dir/rxe_parser/rxe_parser_$corner.lib"
      echo "$dir/rxe_slice/rxe_slice_$corner.lib" ;;
  esac
}

# inputs
missing=0
for level in $levels; do
  for file in $(files $level); do
    if [ ! -s "$dir/$file" ]; then
      echo "readback: no file $dir/$file"
      missing=1
    fi
  done
  for mode in func shift; do
    for corner in SS TT FF; do
      if [ ! -s "$dir/logs/$level/${mode}_$corner.figures" ]; then
        echo "readback: no figures of the project's constraints in $dir/logs/$level/${mode}_$corner.figures"
        missing=1
      fi
    done
  done
done
[ $missing = 0 ] || exit 2

rm -rf "$work"
mkdir -p "$work"

# The timer reads the clock gates' cells without the condition that stops their clock in shift.
for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    lib=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    "$here/ungated_liberty.sh" "$platform/lib/NLDM/$lib" "$work/liberty/$lib" || exit 2
  done
done

# one session for each level, mode and corner
session() {
  local level=$1 mode=$2 corner=$3
  env READBACK_LIBS="$(libraries $level $corner | tr '\n' ' ')" READBACK_NETLIST="$dir/$level/$level.v" \
    READBACK_TOP=$level READBACK_SPEF="$dir/$level/${level}_$corner.spef" \
    READBACK_SDC="$dir/$level/${level}_${mode}_$corner.sdc" READBACK_RESULT="$work/${level}_${mode}_$corner.txt" \
    "$sta" -no_init -threads 1 -exit "$here/handoff_readback.tcl" > "$work/${level}_${mode}_$corner.log" 2>&1
}
start=$SECONDS
running=0
for level in $levels; do
  for mode in func shift; do
    for corner in SS TT FF; do
      session $level $mode $corner &
      running=$((running + 1))
      if [ $running -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# layouts
for level in $levels; do
  holds=
  [ $level = rxe_top ] && holds="--holds rxe_parser rxe_slice rxe_sensor"
  "$python" "$here/handoff_gds.py" "$dir/$level/$level.gds" --top $level $holds > "$work/${level}_gds.txt" 2>&1
done

# record
record=$dir/readback.txt
failed=0
{
  echo "Read-back of the hand-off views by $("$sta" -version 2>/dev/null | head -n 1 | sed 's/^/sta /'), one mode and corner a session"
  echo
  printf "%-10s %-5s %-6s %8s %11s %10s %12s %10s %12s %s\n" level mode corner findings unannotated "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" constraints
  for level in $levels; do
    for mode in func shift; do
      for corner in SS TT FF; do
        result=$work/${level}_${mode}_$corner.txt
        figures=$dir/logs/$level/${mode}_$corner.figures
        if [ "$(tail -n 1 "$result" 2>/dev/null)" != complete ]; then
          printf "%-10s %-5s %-6s did not complete, see %s\n" $level $mode $corner "$work/${level}_${mode}_$corner.log"
          continue
        fi
        # slack against the project's own constraints on the same files
        same=$(awk -v tolerance=$tolerance '
          FNR == NR && /_(wns|tns) / { want[$1] = $2; next }
          /_(wns|tns) / && ($1 in want) { checked++; gap = $2 - want[$1]; if (gap < 0) gap = -gap; if (gap > tolerance) bad++ }
          END { print (checked == 4 && !bad) ? "same" : "differ" }' "$figures" "$result")
        # findings of check_setup, less the documented ones
        findings=$(awk -v level=$level -v documented="$documented" '
          BEGIN { split(documented, list, " "); for (i in list) accepted[list[i]] = 1 }
          function close_group() { if (open && !items) count++; open = 0; items = 0 }
          /^check / { close_group(); open = 1; next }
          /^item / && open { items++; if (!((level ":" $2) in accepted)) count++; next }
          /^item / { next }
          { close_group() }
          END { close_group(); print count + 0 }' "$result")
        awk -v level=$level -v mode=$mode -v corner=$corner -v same=$same -v findings=$findings '
          { value[$1] = $2 }
          END { printf "%-10s %-5s %-6s %8s %11s %10s %12s %10s %12s %s\n", level, mode, corner, findings,
                  value["unannotated"], value["setup_wns"], value["setup_tns"], value["hold_wns"], value["hold_tns"], same }' \
          "$result"
      done
    done
  done
  echo
  echo "Findings count what check_setup reports (unconstrained endpoints, unclocked registers, ports without"
  echo "delays, loops, clocks) beyond the documented. Unannotated counts loaded nets without parasitics."
  echo "Constraints says whether slack equals that of the project's constraints on the same layout, within"
  echo "$tolerance ps. Slack is in ps."
  echo
  for level in $levels; do
    grep -h '^check ' "$work/${level}_"*.txt 2>/dev/null | sort | uniq | sed "s/^check /$level: /"
  done
  echo "Documented and accepted: $documented (the asynchronous reset pin and the synchronizer's first stage)"
  for level in $levels; do
    grep -h '^gds: ' "$work/${level}_gds.txt" | grep -v 'PASS$'
  done
} > "$record.rows"

for level in $levels; do
  reasons=
  incomplete=$(grep -c "^$level .* did not complete" "$record.rows")
  unclean=$(awk -v level=$level '$1 == level && NF == 10 && ($4 != 0 || $5 != 0 || $10 != "same")' "$record.rows" | wc -l)
  [ "$incomplete" -gt 0 ] && reasons="$reasons, $incomplete sessions did not complete"
  [ "$unclean" -gt 0 ] && reasons="$reasons, $unclean sessions with warnings, unannotated nets or other slack"
  grep -q 'PASS$' "$work/${level}_gds.txt" || reasons="$reasons, GDS check failed"
  if [ -n "$reasons" ]; then
    echo "$level FAIL${reasons#,}" >> "$record.outcome"
    failed=1
  else
    echo "$level PASS" >> "$record.outcome"
  fi
done

{
  cat "$record.rows"
  echo
  echo "Outcome"
  sed 's/^/  /' "$record.outcome"
  echo
  echo "sha256"
  (cd "$dir" && for level in $levels; do sha256sum $(files $level); done)
} > "$record"
rm -f "$record.rows" "$record.outcome"

cat "$record" | sed -n '/^Outcome/,/^$/p'
echo "readback: $record in $((SECONDS - start)) s"
exit $failed
