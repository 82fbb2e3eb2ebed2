#!/bin/sh
set -eu

usage="usage: tests/unit/run_chip_model.sh BUILD_FOLDER CASE [trace]"
build=${1:?$usage}
case_name=${2:?$usage}
mode=${3:-}
lib=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"

# BUILD
if [ ! -x "$build/obj/Vchip_model_tb" ] || [ -n "$(find rtl tests/unit/chip_model_tb.sv -newer "$build/obj/Vchip_model_tb")" ]; then
  verilator --binary --timing -j 3 --threads 1 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --timescale 1ns/1ps --top-module chip_model_tb -Mdir "$build/obj" \
    "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$lib/sg13g2_io/verilog/sg13g2_io.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $files tests/unit/chip_model_tb.sv > "$build/build.log" 2>&1 || {
      tail -n 30 "$build/build.log"
      exit 1
    }
fi

# MODEL TRACE
# The case is generated again beside its trace, so the two always agree.
case_file=tests/cases/$case_name.hex
trace_arg=
if [ "$mode" = trace ]; then
  python3 model/make_cases.py "$case_name" --out "$build/cases" --trace "$build/trace" > "$build/$case_name.model.log"
  case_file=$build/cases/$case_name.hex
  trace_arg=+trace=$build/trace/$case_name.trace
fi

# RUN
start=$(date +%s.%N)
"$build/obj/Vchip_model_tb" +case="$case_file" $trace_arg > "$build/$case_name.log" 2>&1 || true
end=$(date +%s.%N)
grep -v "^TRACE sample" "$build/$case_name.log" | tail -n 20
grep "^TRACE sample" "$build/$case_name.log" | head -n 10
echo "$case_name: $(echo "$end - $start" | bc) s"
grep -q "^BENCH PASS$" "$build/$case_name.log"
! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/$case_name.log"
