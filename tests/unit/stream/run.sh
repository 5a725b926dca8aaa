#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
bench=$1
shift
build=build/stream/unit/${BUILD_TAG:-}$bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN ${VERILATOR_OPTIONS:-} \
  --timescale 1ns/1ps +define+FUNCTIONAL --x-initial unique -I"$rtl" --Mdir "$build" --top-module "$bench" \
  tests/unit/stream/kit_models.vlt "$rtl/ric_pkg.sv" $(ls "$rtl"/*.sv | grep -v ric_pkg.sv) \
  "tests/unit/stream/$bench.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  -v "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" -v "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for run in "$@"; do
  log=$build/$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_').log
  "$build/V$bench" $run +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q '^TEST PASS' "$log"; then
    echo "passed: $bench $run ($(grep -v '^- \|^TEST' "$log" | tail -1))"
  else
    grep -v '^- ' "$log" | tail -5
    echo "FAILED: $bench $run"
    status=1
  fi
done
exit $status
