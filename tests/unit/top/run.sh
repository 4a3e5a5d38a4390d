#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_TOP_BUILD:-$root/build/tests/unit/top}
cells=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
here=$root/tests/unit/top

if [ ! -f "$cells" ]; then
  echo "missing kit cell models: $cells"
  exit 1
fi

mkdir -p "$out"
failed=""

run_test() {
  name=$1
  shift
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --Mdir "$out/$name" --top-module "${name}_tb" -o sim "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: BUILD FAILED (see $out/$name.build.log)"
    failed="$failed $name"
    return
  fi
  (cd "$root" && "$out/$name/sim" +verilator+seed+1) > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^TEST PASS" "$out/$name.log"; then
    grep -E "^[a-z]+: " "$out/$name.log"
    echo "$name: PASS"
  else
    grep -E "FAIL" "$out/$name.log" | head -20
    echo "$name: FAIL (see $out/$name.log)"
    failed="$failed $name"
  fi
}

run_test secded \
  "$rtl/lane_secded_encode.sv" "$rtl/lane_secded_decode.sv" "$here/secded_tb.sv"

run_test registers \
  "$rtl/matane_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sync_bit.sv" "$rtl/sync_reset.sv" "$rtl/lane_reset.sv" \
  "$rtl/lane_registers.sv" "$rtl/lane_core_config.sv" "$here/registers_tb.sv" "$cells"

run_test dispatch \
  "$rtl/matane_pkg.sv" "$rtl/clock_gate.sv" "$rtl/lane_column_fifo.sv" "$rtl/lane_input.sv" \
  "$rtl/lane_dispatch.sv" "$rtl/lane_latency.sv" "$here/dispatch_tb.sv" "$cells"

run_test packer \
  "$rtl/matane_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sram_2048x39.sv" "$rtl/lane_secded_encode.sv" \
  "$rtl/lane_secded_decode.sv" "$rtl/lane_tag_table.sv" "$rtl/lane_packer.sv" "$rtl/lane_output_buffer.sv" \
  "$rtl/lane_stream_out.sv" "$here/fakeram7_2048x39.sv" "$here/packer_tb.sv" "$cells"

if [ -n "$failed" ]; then
  echo "FAILED:$failed"
  exit 1
fi
echo "all top unit tests passed"
