#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
status=0
for width in ${WIDTHS:-14 16 18}; do
  build=build/engine/fft_gating_tb_$width
  rm -rf "$build"
  mkdir -p build/engine
  verilator --binary --timing --assert -Wno-fatal --top-module fft_gating_tb -Mdir "$build" -j 4 \
    -GENGINE_WIDTH=$width "$@" \
    -Irtl rtl/ric_pkg.sv rtl/ric_sklansky_adder.sv rtl/ric_carry_save_adder.sv rtl/ric_carry_save_tree.sv \
    rtl/ric_booth_partial_products.sv rtl/ric_complex_multiplier.sv rtl/ric_twiddle_rom.sv \
    rtl/ric_fft_stage.sv rtl/ric_fft_output_saturate.sv rtl/ric_clock_gate.sv rtl/ric_frame_gate.sv \
    rtl/ric_fft_engine.sv tests/unit/tracker/sg13g2_slgcp_1.sv \
    tests/unit/engine/fft_gating_tb.sv > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
  for seed in ${SEEDS:-1 2}; do
    "$build/Vfft_gating_tb" +verilator+seed+$seed $RUN_OPTIONS > "$build.$seed.out" 2>&1 || true
    grep -v '^- ' "$build.$seed.out" | sed "s/^/seed $seed: /"
    grep -q '^TEST PASS' "$build.$seed.out" || status=1
  done
done
exit $status
