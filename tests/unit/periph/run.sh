#!/bin/sh
# usage: tests/unit/periph/run.sh [build folder]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/periph}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
here=$root/tests/unit/periph
failed=0

# the clock gate cell comes from the kit, never from the repository
if [ ! -f "$cells" ]; then
  echo "FAIL: the kit's cell model $cells is missing"
  exit 1
fi

run_bench() {
  name=$1
  shift
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal --top "$name" -Mdir "$build/$name" \
      "$here/$name.sv" "$@" > "$build/$name/build.log" 2>&1; then
    echo "$name: does not build, see $build/$name/build.log"
    failed=1
    return
  fi
  run_again "$name"
}

# runs a built bench, with plusargs if given
run_again() {
  name=$1
  shift
  label=$(echo "$name $*" | sed 's/ *$//')
  log="$build/$name/run$*.log"
  "$build/$name/V$name" "$@" > "$log" 2>&1
  grep FIGURE "$log"
  if grep -q "^TEST PASS" "$log" && ! grep -q "%Error" "$log"; then
    echo "$label: pass"
  else
    echo "$label: FAIL, see $log"
    failed=1
  fi
}

run_bench clock_gate_tb "$rtl/sse_clock_gate.sv" "$cells"

run_bench ring_tb "$rtl/sse_reset_ctl.sv" "$rtl/sse_reset_sync.sv" "$rtl/sse_sync2.sv" \
  "$rtl/sse_ring.sv" "$rtl/sse_config.sv"

run_bench snap_tb "$rtl/sse_pkg.sv" "$rtl/sse_timing_pkg.sv" "$rtl/sse_clock_gate.sv" "$cells" "$rtl/sse_reset_ctl.sv" \
  "$rtl/sse_reset_sync.sv" "$rtl/sse_snap_in.sv" "$rtl/sse_snap_buf.sv" \
  "$rtl/sse_sram_256x256.sv" "$root/tb/sram/fakeram7_256x256.sv"

# the same input at five engines a tile, a frame of 4 cycles
run_again snap_tb +frame=4

run_bench sram_tb "$rtl/sse_sram_256x256.sv" "$rtl/sse_sram_256x64.sv" "$rtl/sse_sram_128x64.sv" \
  "$root/tb/sram/fakeram7_256x256.sv" "$root/tb/sram/fakeram_256x64.sv" "$root/tb/sram/fakeram7_128x64.sv"

run_bench res_tb "$rtl/sse_clock_gate.sv" "$cells" "$rtl/sse_reset_ctl.sv" \
  "$rtl/sse_reset_sync.sv" "$rtl/sse_res_out.sv"

exit $failed
