#!/bin/sh
# Usage: scripts/scan_shift.sh [NETLIST] [CHAIN_FILE] [BUILD_FOLDER], from the repository root
set -u

netlist=${1:-build/flow/results/6_final.v}
chains=${2:-build/flow/scan_chains.txt}
build=${3:-build/checks/scan_shift}
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}

fail() {
  echo "scan-shift: FAIL: $*" >&2
  exit 1
}

# INPUTS
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$chains" ] || fail "no chain definition at $chains"
for tool in iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build" || fail "can't create $build"

# CHAIN DEFINITION
# A chain line reads "chain I length L in adc_data[I] out dac_data[I]" and is
# followed by its L scan flops in shift order, one instance a line. Lockup
# latches and falling-edge flops behind a rising one add no shift cycle, so
# they stand in comment lines ("# lockup NAME", "# falling NAME").
awk -v plusargs="$build/plusargs" '
  function close_chain() {
    if (current >= 0 && cells != length_of[current]) {
      printf "chain %d lists %d cells for length %d\n", current, cells, length_of[current]
      bad = 1
    }
  }
  /^[[:space:]]*(#|$)/ { next }
  $1 == "chain" {
    close_chain()
    if (NF != 8 || $3 != "length" || $5 != "in" || $7 != "out" || $4 !~ /^[0-9]+$/ || $4 == 0) {
      printf "line %d: bad chain line: %s\n", NR, $0
      bad = 1
      current = -1
      next
    }
    current = $2
    if (current !~ /^[0-7]$/ || (current in length_of)) {
      printf "line %d: chain %s is out of range or given twice\n", NR, $2
      bad = 1
    }
    if ($6 != "adc_data[" current "]" || $8 != "dac_data[" current "]") {
      printf "line %d: chain %d must run from adc_data[%d] to dac_data[%d]\n", NR, current, current, current
      bad = 1
    }
    length_of[current] = $4
    cells = 0
    next
  }
  {
    if (current < 0 || NF != 1) {
      printf "line %d: cell outside a chain: %s\n", NR, $0
      bad = 1
    }
    cells++
  }
  END {
    close_chain()
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) {
        printf "chain %d is missing\n", chain
        bad = 1
      }
      printf "+chain_length%d=%d\n", chain, length_of[chain] > plusargs
    }
    exit bad
  }
' current=-1 "$chains" > "$build/chains.log"
status=$?
cat "$build/chains.log"
[ $status -eq 0 ] || fail "the chain definition $chains can't be used"

# CHAIN CELLS IN THE NETLIST
# Every listed flop must be a scan flop of the netlist, listed once, and every
# lockup latch a latch, so a netlist from before scan insertion is refused
# here. The chain file escapes brackets and the netlist does not.
awk '
  NR == FNR {
    if ($1 == "chain" || $0 ~ /^[[:space:]]*$/)
      next
    kind = "flop"
    name = $1
    if ($1 == "#") {
      if ($2 == "lockup")
        kind = "latch"
      else if ($2 != "falling")
        next
      name = $3
    }
    gsub(/\\/, "", name)
    if ((name in wanted) && twice++ < 5)
      printf "ERROR %s is listed twice\n", name
    wanted[name] = kind
    next
  }
  match($0, /^[ \t]*sg13g2_[a-z0-9_]+[ \t]+[^ \t(]+/) {
    name = $2
    sub(/^\\/, "", name)
    if (name in wanted)
      master[name] = $1
  }
  END {
    for (name in wanted) {
      listed++
      if (!(name in master)) {
        if (absent++ < 5)
          printf "ERROR %s is not in the netlist\n", name
      } else if (wanted[name] == "flop" && master[name] !~ /^sg13g2_sdfrbpq_/ ||
                 wanted[name] == "latch" && master[name] !~ /^sg13g2_dllrq_/) {
        if (wrong++ < 5)
          printf "ERROR %s is a %s, not a scan %s\n", name, master[name], wanted[name]
      }
    }
    printf "%d chain cells listed, %d twice, %d not in the netlist, %d of the wrong kind\n", listed, twice, absent, wrong
    exit twice + absent + wrong > 0
  }
' "$chains" "$netlist" > "$build/cells.log"
status=$?
cat "$build/cells.log"
[ $status -eq 0 ] || fail "the netlist does not hold the chains of $chains"

# COMPILE
scripts/gate_models.sh "$build/models" "$netlist" || fail "the netlist's cells could not all be modelled"
rm -f "$build/scan_shift.vvp" "$build/run.log"
iverilog -g2012 -s gfec_scan_tb -o "$build/scan_shift.vvp" \
  tests/scan/gfec_scan_tb.sv "$netlist" \
  "$build/models/sg13g2_stdcell.v" "$build/models/sg13g2_udp.v" \
  "$build/models/sg13g2_io.v" "$build/models/sg13g2_sram.v" "$build/models/physical.v" \
  > "$build/compile.log" 2>&1 || fail "Icarus did not compile the netlist (see $build/compile.log)"

# SIMULATE
timeout "$time_limit" vvp -n "$build/scan_shift.vvp" $(cat "$build/plusargs") > "$build/run.log" 2>&1
status=$?
grep -v "\$finish called" "$build/run.log" | head -60
[ $status -eq 124 ] && fail "the simulation did not end within $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "SCAN-SHIFT FAIL" "$build/run.log" && fail "a chain did not shift its pattern through"
grep -q "^SCAN-SHIFT PASS$" "$build/run.log" || fail "the simulation did not reach its end"

echo "scan-shift: PASS on $netlist with $chains"
