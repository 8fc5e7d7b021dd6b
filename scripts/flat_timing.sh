#!/usr/bin/env bash
set -u
out=${1:?usage: scripts/flat_timing.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build=${BUILD:-build}
exe=${FLAT_EXE:-sta}
estimate_exe=${FLAT_ESTIMATE_EXE:-openroad}
threads=${FLAT_THREADS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
views=${FLAT_VIEWS:-$build/views}
limit=${FLAT_UNANNOTATED_LIMIT:-10}
macros="fakeram_256x64 fakeram_256x128 fakeram7_64x256 rxe_sensor"
libs_ss=${FLAT_LIBS:?FLAT_LIBS names the Liberty files of the slow corner}

top_netlist=${FLAT_NETLIST_rxe_top-$build/rxe_top/final.v}
top_spef=${FLAT_SPEF_rxe_top-$build/rxe_top/final.spef}
top_def=${FLAT_DEF_rxe_top:-}
parser_netlist=${FLAT_NETLIST_rxe_parser-$build/rxe_parser/final.v}
parser_spef=${FLAT_SPEF_rxe_parser-$build/rxe_parser/final.spef}
slice_netlist=${FLAT_NETLIST_rxe_slice-$build/rxe_slice/final.v}
slice_spef=${FLAT_SPEF_rxe_slice-$build/rxe_slice/final.spef}

# sign-off reads the constraints without the flow's own settings
unset SDC_SCAN_FREE SDC_NO_DRIVERS

fast_libs() {
  echo "$libs_ss" | tr ' ' '\n' | sed -e 's/_SS_/_FF_/g' -e 's/_SS\.lib$/_FF.lib/' | tr '\n' ' '
}

# inputs
estimate=0
if [ -z "$top_spef" ]; then
  if [ -z "$top_def" ]; then
    echo "flat timing: the top needs a SPEF, or a placed DEF for an estimate"
    exit 2
  fi
  estimate=1
fi
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
  lefs="$lefs $platform/lef/$macro.lef"
done
lefs="$lefs $root/views/sensor/rxe_sensor.lef $views/rxe_parser.lef $views/rxe_slice.lef"

inputs="$top_netlist $parser_netlist $parser_spef $slice_netlist $slice_spef $libs_ss $(fast_libs)"
inputs="$inputs $root/constraints/budgets.tcl"
for level in rxe_top rxe_parser rxe_slice; do
  inputs="$inputs $root/constraints/$level.sdc $root/constraints/${level}_shift.sdc"
done
if [ $estimate = 1 ]; then
  inputs="$inputs $top_def $lefs $platform/setRC.tcl"
else
  inputs="$inputs $top_spef"
fi
missing=0
for file in $inputs; do
  if [ ! -r "$file" ]; then
    echo "flat timing: no file $file"
    missing=1
  fi
done
[ $missing = 0 ] || exit 2

mkdir -p "$out"
report=$out/flat_timing.rpt
rm -f "$report" "$out"/*.txt "$out"/*.log "$out"/*.paths "$out"/*.sdc "$out"/times

run_session() {
  local name=$1 program=$2 start finish status
  shift 2
  start=$(date +%s.%N)
  env "$@" FLAT_UNANNOTATED_LIMIT="$limit" FLAT_MACROS="$macros" FLAT_RESULT="$out/$name.txt" FLAT_PATHS="$out/$name.paths" \
    "$program" -no_init -threads "$threads" -exit "$here/flat_timing.tcl" > "$out/$name.log" 2>&1
  status=$?
  finish=$(date +%s.%N)
  awk -v name="$name" -v start="$start" -v finish="$finish" 'BEGIN { print name, finish - start }' >> "$out/times"
  if [ $status != 0 ] || { [ "$name" != estimate ] && [ "$(tail -n 1 "$out/$name.txt" 2>/dev/null)" != complete ]; }; then
    echo "flat timing: $name did not complete (exit $status), see $out/$name.log"
    grep -E 'Error|ERROR|flat timing:' "$out/$name.log" | head -n 5
    exit 2
  fi
}

# estimate of the top's wires, where it has no extraction yet
if [ $estimate = 1 ]; then
  top_spef=$out/rxe_top_estimate.spef
  run_session estimate "$estimate_exe" FLAT_ROLE=estimate FLAT_LIBS="$libs_ss" FLAT_LEFS="$lefs" FLAT_DEF="$top_def" \
    FLAT_RC="$platform/setRC.tcl" FLAT_SPEF_OUT="$top_spef"
fi

# one session for each mode, corner and level, because latencies of several corners mix in one session
for mode in func shift; do
  suffix=
  [ $mode = shift ] && suffix=_shift
  for corner in SS FF; do
    libs=$libs_ss
    [ $corner = FF ] && libs=$(fast_libs)
    run_session "${mode}_${corner}_rxe_top" "$exe" FLAT_ROLE=flat FLAT_CORNER=$corner FLAT_LIBS="$libs" \
      FLAT_TOP=rxe_top FLAT_PARTITIONS="rxe_parser rxe_slice" \
      FLAT_NETLISTS="$parser_netlist $slice_netlist $top_netlist" \
      FLAT_PARASITICS="- $top_spef u_parser $parser_spef u_slice_0 $slice_spef u_slice_1 $slice_spef u_slice_2 $slice_spef u_slice_3 $slice_spef" \
      FLAT_SDC="$root/constraints/rxe_top$suffix.sdc"
    for level in rxe_parser rxe_slice; do
      netlist=$parser_netlist
      spef=$parser_spef
      if [ $level = rxe_slice ]; then
        netlist=$slice_netlist
        spef=$slice_spef
      fi
      run_session "${mode}_${corner}_$level" "$exe" FLAT_ROLE=level FLAT_CORNER=$corner FLAT_LIBS="$libs" \
        FLAT_TOP=$level FLAT_PARTITIONS="rxe_parser rxe_slice" FLAT_NETLISTS="$netlist" \
        FLAT_PARASITICS="- $spef" FLAT_SDC="$root/constraints/$level$suffix.sdc"
    done
  done
done

# report
{
  echo "Flat timing of rxe_top over both levels, run by $exe"
  echo
  echo "Inputs"
  echo "  rxe_top     $top_netlist"
  if [ $estimate = 1 ]; then
    echo "              ESTIMATE of the top's wires from the placement $top_def, not an extraction"
  else
    echo "              $top_spef"
  fi
  echo "  rxe_parser  $parser_netlist"
  echo "              $parser_spef (u_parser)"
  echo "  rxe_slice   $slice_netlist"
  echo "              $slice_spef (u_slice_0 to u_slice_3)"
  echo

  awk '
    $1 == "clock_port" && FILENAME ~ /_rxe_top.txt$/ && $3 > most { most = $3 }
    $1 == "unclocked" && $2 > 0 { split(FILENAME, part, "/"); name = part[length(part)]; sub(/\.txt$/, "", name)
      notes = notes sprintf("  %s: no clock reaches %d register clock pins, which are left out of the means.\n", name, $2) }
    $1 == "annotation" { split(FILENAME, part, "/"); name = part[length(part)]; sub(/\.txt$/, "", name)
      if ($3 + $7 > 0) notes = notes sprintf("  %s: %d loaded nets lack parasitics and %d drivers have them in part, within the limit of %d.\n", name, $3, $7, $9)
      if ($5 > 0) notes = notes sprintf("  %s: %d nets from tie cells lack parasitics. They carry constants and are not counted.\n", name, $5) }
    END {
      print "Notes"
      if (most > 16) printf "  The clk port drives %d register clock pins directly, so the top has no clock tree yet. Its latencies, its mean and the skew of its port registers are not those of a built tree, and every path launched or captured at the top carries that error.\n", most
      else print "  The clk port drives no more than a root of the top clock tree."
      printf "%s", notes
      print "  Setup is timed at SS and hold at FF. Slack is in ps."
    }' "$out"/*_rxe_top.txt "$out"/*_rxe_parser.txt "$out"/*_rxe_slice.txt
  if [ $estimate = 1 ]; then
    echo "  Every figure that involves a wire of the top uses the placement estimate."
  fi
  echo

  echo "Whole design"
  printf "  %-6s %12s %14s %12s %14s\n" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"
  for mode in func shift; do
    setup=$(awk '$1 == "design" { print $4, $6 }' "$out/${mode}_SS_rxe_top.txt")
    hold=$(awk '$1 == "design" { print $4, $6 }' "$out/${mode}_FF_rxe_top.txt")
    printf "  %-6s %12s %14s %12s %14s\n" $mode $setup $hold
  done
  echo

  for mode in func shift; do
    echo "Boundary groups, $mode"
    echo "  Flat is the worst copy of the partition in the assembled design, own is the partition alone with its"
    echo "  budgets. Where flat minus own is negative, the other side of the boundary or the skew between the levels"
    echo "  took more than its budget."
    awk -v mode=$mode '
      $1 != "group" { next }
      { split(FILENAME, part, "/"); name = part[length(part)]; sub(/\.txt$/, "", name); split(name, word, "_")
        corner = word[2]; role = (name ~ /_rxe_top$/) ? "flat" : "own"; key = $2 " " $3 " " $4
        if (!(key in seen)) { seen[key] = 1; order[++count] = key }
        slack[key, corner, role] = $6; if (role == "flat") copy[key, corner] = $9 }
      function cell(key, corner,   flat, own, diff) {
        flat = slack[key, corner, "flat"]; own = slack[key, corner, "own"]
        if (flat == "") flat = "-"; if (own == "") own = "-"
        diff = (flat ~ /^-?[0-9.]+$/ && own ~ /^-?[0-9.]+$/) ? sprintf("%.1f", flat - own) : "-"
        return sprintf("%9s %9s %9s %-10s", flat, own, diff, (copy[key, corner] == "") ? "-" : copy[key, corner])
      }
      END {
        printf "  %-10s %-7s %-4s %9s %9s %9s %-10s %9s %9s %9s %-10s\n", "level", "group", "dir", "setup", "own", "flat-own", "copy", "hold", "own", "flat-own", "copy"
        for (i = 1; i <= count; i++) { split(order[i], k, " ")
          printf "  %-10s %-7s %-4s %s %s\n", k[1], k[2], k[3], cell(order[i], "SS"), cell(order[i], "FF") }
      }' "$out/${mode}_SS_rxe_top.txt" "$out/${mode}_FF_rxe_top.txt" \
         "$out/${mode}_SS_rxe_parser.txt" "$out/${mode}_FF_rxe_parser.txt" \
         "$out/${mode}_SS_rxe_slice.txt" "$out/${mode}_FF_rxe_slice.txt"
    echo

    echo "Worst crossing paths, $mode"
    for corner in SS FF; do
      awk '$1 == "crossing" { printf "  %-10s %-3s %-5s %9s  %s -> %s\n", $2, $3, $4, $5, $6, $7 }' \
        "$out/${mode}_${corner}_rxe_top.txt"
    done
    echo "  The full paths are in $out/${mode}_SS_rxe_top.paths and ${mode}_FF_rxe_top.paths."
    echo

    echo "Clock arrival of port registers, $mode"
    echo "  Arrival is midway between early and late. The offset of each port register is taken from the mean of its"
    echo "  own level, and a partition's mean is also given from the top's mean. Alone is the partition with its own SDC."
    printf "  %-6s %-18s %9s %9s %9s %9s %9s %9s  %s\n" corner level registers mean "from top" "port regs" lowest highest "farthest register"
    for corner in SS FF; do
      awk -v corner=$corner '$1 == "level" { label = $2; if (FILENAME !~ /_rxe_top.txt$/) { label = label " alone"; $5 = "-" }
        printf "  %-6s %-18s %9s %9s %9s %9s %9s %9s  %s\n", corner, label, $3, $4, $5, $6, $7, $8, $9 }' \
        "$out/${mode}_${corner}_rxe_top.txt" "$out/${mode}_${corner}_rxe_parser.txt" "$out/${mode}_${corner}_rxe_slice.txt"
    done
    echo

    echo "Reference pin of the port delays, $mode"
    echo "  These are the registers that the port delays count from, as the session wrote its constraints back, with"
    echo "  their arrival and their offset from the mean of the level's own registers. In the assembled design the"
    echo "  SDC's helper takes its mean over both levels."
    for corner in SS FF; do
      for level in rxe_top rxe_parser rxe_slice; do
        awk -v corner=$corner -v level=$level '$1 == "reference" {
          if ($2 == "none") printf "  %-6s %-11s none\n", corner, level
          else printf "  %-6s %-11s %9s %9s  %s\n", corner, level, $3, $4, $2 }' "$out/${mode}_${corner}_$level.txt"
      done
    done
    echo
  done

  echo "Run time"
  awk '{ printf "  %-22s %7.1f s\n", $1, $2 }' "$out/times"
} > "$report.tmp"
mv "$report.tmp" "$report"
cat "$report"

# verdict: the assembled design must meet setup at SS and hold at FF in both modes
failed=0
for mode in func shift; do
  for corner in SS FF; do
    result=$out/${mode}_${corner}_rxe_top.txt
    wns=$(awk '$1 == "design" && $3 == "wns" { print $4 }' "$result")
    if ! [[ $wns =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "flat timing: no whole-design WNS in $result"
      exit 2
    fi
    if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
      echo "flat timing: $mode $([ $corner = SS ] && echo setup || echo hold) at $corner misses by $wns ps"
      failed=1
    fi
  done
done
if [ $failed = 1 ]; then
  echo "flat timing: FAIL"
  exit 1
fi
echo "flat timing: PASS"
