#!/bin/bash
# tools/equiv.sh BLOCK NETLIST RTL_FILES..., from the repository's root
set -euo pipefail
block=$1
netlist=$2
shift 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}
wall=${EQUIV_WALL:-1800}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "${EQUIV_DIR:-build/$block/equiv}")
case "$work" in
  "$(realpath build)"/?*) ;;
  *) echo "the work folder must lie below build/, not $work"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
  for kind in AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$(printf "$kind" "${vt}VT_SS_nldm")")
  done
done
boxes=()
if [ "$block" = sse_top ]; then
  for macro in fakeram7_256x256 fakeram_256x64 fakeram7_128x64; do
    libs+=("$platform/lib/NLDM/$macro.lib")
  done
  boxes=(--blackbox sse_tile)
fi
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done

# the grade's macros, as synthesis had them
defines=()
for define in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$define")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$block" "${lib_options[@]}" "${boxes[@]}" "${defines[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist keeps scan_out as an inner wire
# EQUIV_FAULT=PORT puts an inverter in front of that output, for the run that must fail
python3 - "$netlist" "$work/in/net.v" "${EQUIV_FAULT:-}" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(";")
ports = re.sub(r"\bscan_out\b\s*,?", "", text[:head]).replace(",\n)", "\n)").replace(", )", ")")
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", text[head:])
fault = sys.argv[3]
if fault:
    if not re.search(r"\boutput\b[^;]*\b" + re.escape(fault.split("[")[0]) + r"\s*;", body):
        sys.exit(f"{fault} is no output of {sys.argv[1]}")
    body, count = re.subn(r"\(\s*" + re.escape(fault) + r"\s*\)", "(fault_net)", body)
    if count == 0:
        sys.exit(f"no connection to {fault} in {sys.argv[1]}")
    end = body.rindex("endmodule")
    body = (";\n wire fault_net;" + body[1:end] + " INVx1_ASAP7_75t_R fault_inverter (.A(fault_net), .Y("
            + fault + "));\n" + body[end:])
open(sys.argv[2], "w").write(ports + body)
PYTHON

# an x of the RTL (a read past the end of an array, an arm that no select reaches) is a don't-care, as in
# synthesis; with golden_x free the netlist has to match every value of it, also in states that the
# checker can't show to be unreachable
golden_x=free
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" > "$work/x_findings.txt" || true
if [ -s "$work/x_findings.txt" ]; then
  golden_x=dont_care
  echo "golden_x: dont_care, for $(wc -l < "$work/x_findings.txt") findings in $work/x_findings.txt"
fi

clocks="clk"
rule=""
if [ "$block" = sse_top ]; then
  clocks="clk, ring_clk"
  rule="control_rule: off"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
$rule
JOB
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"
cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h "Verdict:" equiv.log || echo "no verdict in $work/equiv.log"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

# a pass must have compared every point it collected
python3 - eqcheck_report.json <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
compared = report["comparison"]["compare_points_compared"]
comparable = report["comparison"]["compare_points_comparable"]
if report["verdict"] != "EQUIVALENT" or compared == 0 or compared != comparable:
    sys.exit(f"exit 0 but the report says {report['verdict']}, {compared} of {comparable} points compared")
print(f"{compared} compare points, {report['resources']['wall_s']:.0f} s, {report['resources']['peak_rss_mb']} MB")
PYTHON
