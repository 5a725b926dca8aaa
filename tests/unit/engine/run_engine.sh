#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
python3 tests/cases/engine/generate.py
status=0
for width in ${WIDTHS:-14 16 18}; do
  build=build/engine/fft_engine_tb_$width
  rm -rf "$build"
  mkdir -p build/engine
  verilator --binary --timing --assert -Wno-fatal --top-module fft_engine_tb -Mdir "$build" -j 4 \
    -GENGINE_WIDTH=$width -GCASE_FOLDER="\"tests/cases/engine/width$width\"" "$@" \
    -Irtl rtl/ric_pkg.sv rtl/ric_sklansky_adder.sv rtl/ric_carry_save_adder.sv rtl/ric_carry_save_tree.sv \
    rtl/ric_booth_partial_products.sv rtl/ric_complex_multiplier.sv rtl/ric_twiddle_rom.sv \
    rtl/ric_fft_stage.sv rtl/ric_fft_output_saturate.sv rtl/ric_clock_gate.sv rtl/ric_frame_gate.sv \
    rtl/ric_fft_engine.sv tests/unit/tracker/sg13g2_slgcp_1.sv \
    tests/unit/engine/fft_engine_tb.sv > "$build.log" 2>&1
  "$build/Vfft_engine_tb" > "$build.out" 2>&1 || true
  cat "$build.out" | grep -v '^- '
  grep -q '^TEST PASS' "$build.out" || status=1
done
exit $status
