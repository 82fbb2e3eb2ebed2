#!/bin/sh
# Usage: scripts/four_state.sh [NETLIST] [BUILD_FOLDER], from the repository root
set -u

netlist=${1:-build/flow/results/1_synth.v}
build=${2:-build/checks/four_state}
cycles=${FOUR_STATE_CYCLES:-4000}
time_limit=${FOUR_STATE_TIMEOUT:-900}

fail() {
  echo "four-state: FAIL: $*" >&2
  exit 1
}

# INPUTS
[ -f "$netlist" ] || fail "no netlist at $netlist"
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build" || fail "can't create $build"
scripts/gate_models.sh "$build/models" "$netlist" || fail "the netlist's cells could not all be modelled"

# COMPILE
rm -f "$build/four_state.vvp" "$build/run.log"
iverilog -g2012 -s gfec_four_state_tb -o "$build/four_state.vvp" \
  tests/fourstate/gfec_four_state_tb.sv "$netlist" \
  "$build/models/sg13g2_stdcell.v" "$build/models/sg13g2_udp.v" \
  "$build/models/sg13g2_io.v" "$build/models/sg13g2_sram.v" "$build/models/physical.v" \
  > "$build/compile.log" 2>&1 || fail "Icarus did not compile the netlist (see $build/compile.log)"

# SIMULATE
timeout "$time_limit" vvp -n "$build/four_state.vvp" +cycles="$cycles" > "$build/run.log" 2>&1
status=$?
grep -v "^VCD\|\$finish called" "$build/run.log" | head -40
[ $status -eq 124 ] && fail "the simulation did not end within $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "FOUR-STATE FAIL" "$build/run.log" && fail "an output was unknown after reset"
grep -q "^FOUR-STATE PASS$" "$build/run.log" || fail "the simulation did not reach its end"

echo "four-state: PASS on $netlist"
