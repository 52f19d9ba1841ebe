#!/bin/bash
# tools/equiv.sh BLOCK NETLIST RTL_FILES..., from the repository's root
set -euo pipefail
block=$1
netlist=$2
shift 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath build)/$block/equiv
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

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$block" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist keeps scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(";")
ports = re.sub(r"\bscan_out\b\s*,?", "", text[:head]).replace(",\n)", "\n)").replace(", )", ")")
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", text[head:])
open(sys.argv[2], "w").write(ports + body)
PYTHON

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
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
$rule
JOB
cp -r "build/$block/stages" "$work/in/stages"
cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1
