#!/bin/sh
# Usage: tests/unit/run_unit.sh [build folder], from the repository root
set -e

build=${1:-build/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --timescale 1ns/1ps -j 2 --assert -Wno-fatal -Wno-lint -Wno-style"
status=0

mkdir -p "$build"

# TAP
verilator $flags --top-module tap_tb -Mdir "$build/tap" \
  rtl/gfec_sync.sv rtl/gfec_tap.sv rtl/gfec_boundary_cell.sv tests/unit/tap_tb.sv > "$build/tap.build.log"
"$build/tap/Vtap_tb" > "$build/tap.log" || true
grep -q "BENCH PASS" "$build/tap.log" || status=1
grep "BENCH" "$build/tap.log" | sed 's/^/tap: /'

# MBIST
# The kit's SRAM model is read in its functional form, without timing checks.
verilator $flags -DFUNCTIONAL --top-module mbist_tb -Mdir "$build/mbist" \
  rtl/gfec_pkg.sv rtl/gfec_sync.sv rtl/gfec_mbist_ctrl.sv rtl/gfec_mbist_collar.sv \
  rtl/gfec_sram_64x64.sv rtl/gfec_sram_512x32.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/unit/mbist_tb.sv > "$build/mbist.build.log"
for test in normal fault; do
  "$build/mbist/Vmbist_tb" +test=$test > "$build/mbist.$test.log" || true
  grep -q "BENCH PASS" "$build/mbist.$test.log" || status=1
  grep "BENCH" "$build/mbist.$test.log" | sed "s/^/mbist $test: /"
done

exit $status
