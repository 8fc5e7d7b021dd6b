#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$EQUIV_DIR/in"
dir=$(realpath "$EQUIV_DIR")
rm -rf "$dir/in"/* "$dir"/eqcheck.work.* "$dir/report.json" "$dir/eqcheck.log"

# reference without the scan outputs
boxes=()
for module in $EQUIV_BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $EQUIV_FILES > "$dir/ref.log" 2>&1 \
  || { tail -n 20 "$dir/ref.log"; exit 1; }

# netlist with scan_out turned into a wire
python3 - "$EQUIV_NETLIST" "$dir/in/net.v" "$EQUIV_TOP" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(target, "w").write(text)
PY
cp -r "$EQUIV_STAGES" "$dir/in/stages"

# an x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"; then
  golden_x=dont_care
fi

quoted=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
YAML

cd "$dir"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
exit $status
