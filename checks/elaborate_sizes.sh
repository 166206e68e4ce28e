#!/bin/bash
# Elaborate sre_top at several STREAMS_PER_PORT values.
# Usage: checks/elaborate_sizes.sh OUTDIR
# Values 4, 8, 9 and 12 must elaborate; 3 and 13 must be refused.
set -u
out=${1:-build/elaborate}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
failures=0

rtl_files() {
  ls rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv
}

elaborate() {
  local value=$1
  local folder=$out/spp$value
  mkdir -p "$folder"
  sed -E "s/(localparam int STREAMS_PER_PORT = )[0-9]+;/\1$value;/" rtl/sre_pkg.sv > "$folder/sre_pkg.sv"
  if ! grep -q "STREAMS_PER_PORT = $value;" "$folder/sre_pkg.sv"; then
    echo "cannot set STREAMS_PER_PORT in the package copy"
    return 2
  fi
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module sre_top \
    -DFUNCTIONAL \
    "$folder/sre_pkg.sv" $(rtl_files) \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v > "$folder/lint.log" 2>&1
}

for value in 4 8 9 12; do
  if elaborate $value; then
    echo "STREAMS_PER_PORT=$value elaborates"
  else
    echo "FAIL: STREAMS_PER_PORT=$value does not elaborate (see $out/spp$value/lint.log)"
    failures=$((failures + 1))
  fi
done

for value in 3 13; do
  if elaborate $value; then
    echo "FAIL: STREAMS_PER_PORT=$value elaborates but is outside 4 to 12"
    failures=$((failures + 1))
  elif grep -q "streams_per_port_must_be_4_to_12" "$out/spp$value/lint.log"; then
    echo "STREAMS_PER_PORT=$value is refused"
  else
    echo "FAIL: STREAMS_PER_PORT=$value fails for another reason (see $out/spp$value/lint.log)"
    failures=$((failures + 1))
  fi
done

echo "$((6 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
