#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/spi_regs}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# The clock mux wrapper needs the kit's own cell model
if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --top-module spi_regs_tb --Mdir "$out/obj" -o spi_regs_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/rtl/gfec_pkg.sv" \
  "$root/rtl/gfec_sync.sv" \
  "$root/rtl/gfec_reset_sync.sv" \
  "$root/rtl/gfec_clock_mux.sv" \
  "$root/rtl/gfec_spi_target.sv" \
  "$root/rtl/gfec_regs.sv" \
  "$root/tests/unit/spi_regs_tb.sv" > "$out/build.log" 2>&1
then
  tail -n 20 "$out/build.log"
  exit 1
fi

"$out/obj/spi_regs_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
! grep -q "BENCH FAIL\|%Error" "$out/run.log"
