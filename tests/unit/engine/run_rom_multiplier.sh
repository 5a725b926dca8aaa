#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/engine/rom_multiplier_tb
rm -rf "$build"
mkdir -p build/engine
verilator --binary --timing --assert -Wall -Wno-fatal --top-module rom_multiplier_tb -Mdir "$build" -j 4 "$@" \
  -Irtl rtl/ric_sklansky_adder.sv rtl/ric_carry_save_adder.sv rtl/ric_carry_save_tree.sv \
  rtl/ric_booth_partial_products.sv rtl/ric_rom_multiplier.sv rtl/ric_window_rom.sv tests/unit/engine/rom_multiplier_tb.sv > "$build.log" 2>&1
"$build/Vrom_multiplier_tb" | tee "$build.out"
grep -q '^TEST PASS' "$build.out"
