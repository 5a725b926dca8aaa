#!/bin/bash
set -e
cd "$(dirname "$0")/../../.."
mode=$1
shift
build=build/memtest/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tests/unit/memtest
period=${PERIOD_NS:-7.1428}
rtl="rtl/ric_pkg.sv $(ls rtl/*.sv | grep -v ric_pkg.sv)"
sources="$rtl tb/ric_bench_pkg.sv tb/ric_apb_master.sv $bench/sram_fault_pkg.sv
  $bench/RM_IHPSG13_2P_256x32_c2_bm_bist.sv $bench/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $bench/memtest_tb.sv"
mkdir -p "$build"

case $mode in
  # The C++ is compiled without optimization: the whole block then builds in about a minute instead of
  # nine, and a case still runs in about a second.
  build)
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --x-initial unique -Irtl --Mdir "$build/verilator" --top-module memtest_tb \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      $bench/kit_cells.vlt $sources -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
      > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    exit 0
    ;;
  verilator|leave-out)
    test -x "$build/verilator/Vmemtest_tb" || { echo "the bench is not built: run $0 build first"; exit 1; }
    ;;
  four-state)
    test -n "$SIM_RUN" || { echo "SIM_RUN is not set: the tools make include defines the simulator command"; exit 1; }
    ;;
  *)
    echo "unknown mode $mode"
    exit 1
    ;;
esac

# A case passes on its TEST PASS line. With the fault left out it must end on TEST FAIL instead, and a
# run that ends without either line counts against it in both modes. Verilator runs take one thread each,
# four at a time, and the simulator's runs one after the other with four threads.
run_case() {
  local name=$1
  local log=$build/$mode-$period-$name.log
  local start
  local verdict
  local expected='^TEST PASS'
  start=$(date +%s%N)
  case $mode in
    verilator)  "$build/verilator/Vmemtest_tb" +test=$name +period_ns=$period +verilator+seed+1 \
                  +verilator+rand+reset+2 > "$log" 2>&1 ;;
    leave-out)  "$build/verilator/Vmemtest_tb" +test=$name +period_ns=$period +leave_out +verilator+seed+1 \
                  +verilator+rand+reset+2 > "$log" 2>&1 ;;
    four-state) $SIM_RUN -Irtl --timescale 1ns/1ps --top memtest_tb $sources -v "$cells/sg13g2_stdcell.v" \
                  -v "$cells/sg13g2_udp.v" +test=$name +period_ns=$period > "$log" 2>&1 ;;
  esac
  verdict=$(grep '^TEST \(PASS\|FAIL\)' "$log" | tail -1)
  if [ "$mode" = leave-out ]; then
    expected='^TEST FAIL'
  fi
  if echo "$verdict" | grep -q "$expected"; then
    echo "ok     $mode $period $name: $verdict ($(( ($(date +%s%N) - start) / 1000000 )) ms)" > "$log.verdict"
  else
    { grep '^ERROR\|%Error' "$log" | head -5
      echo "WRONG  $mode $period $name: ${verdict:-no verdict} ($(( ($(date +%s%N) - start) / 1000000 )) ms)"; } > "$log.verdict"
  fi
}

parallel=4
if [ "$mode" = four-state ]; then
  parallel=1
fi
for name in "$@"; do
  rm -f "$build/$mode-$period-$name.log.verdict"
  run_case "$name" &
  while [ "$(jobs -r | wc -l)" -ge $parallel ]; do
    sleep 0.1
  done
done
wait

status=0
for name in "$@"; do
  if [ -f "$build/$mode-$period-$name.log.verdict" ]; then
    cat "$build/$mode-$period-$name.log.verdict"
  else
    echo "WRONG  $mode $period $name: no verdict"
  fi
  grep -q '^ok' "$build/$mode-$period-$name.log.verdict" 2>/dev/null || status=1
done
exit $status
