#!/bin/sh
# Usage: scripts/gate_models.sh OUTPUT_FOLDER [NETLIST]
set -e

out=${1:?output folder}
netlist=${2:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
stdcell=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
io=$kit/sg13g2_io/verilog
q_delay=0.1

for file in "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$io/sg13g2_io.v" \
            "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "gate_models: missing kit model $file" >&2
    exit 1
  fi
done

mkdir -p "$out"

# FLOP AND LATCH OUTPUTS
# The kit's flops switch Q in the same time step as their clock. A flop whose
# clock passes a pad, mux, gate or tree buffer then samples its neighbour's new
# value and a shift register loses bits in Icarus. Every Q and Q_N buffer of a
# flop or latch gets 100 ps here, which no clock path has.
sed -E "s/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #($q_delay) (\2, \3);/" \
  "$stdcell/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
patched=$(grep -c "buf #($q_delay)" "$out/sg13g2_stdcell.v" || true)
if [ "$patched" -lt 20 ]; then
  echo "gate_models: only $patched flop outputs were delayed, the kit model has changed" >&2
  exit 1
fi
cp "$stdcell/sg13g2_udp.v" "$io/sg13g2_io.v" "$out/"

# SRAM MODELS
# The functional form is used, without timing checks. A_DOUT gets the same
# delay as a flop, and the files get a time scale since the kit gives none.
{
  echo '`timescale 1ns/10ps'
  echo '`define FUNCTIONAL'
  cat "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  sed -E "s/^assign A_DOUT=[[:space:]]*dr_r;/assign #($q_delay) A_DOUT = dr_r;/" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo '`undef FUNCTIONAL'
} > "$out/sg13g2_sram.v"
if ! grep -q "assign #($q_delay) A_DOUT" "$out/sg13g2_sram.v"; then
  echo "gate_models: the SRAM read data could not be delayed, the kit model has changed" >&2
  exit 1
fi

# PHYSICAL CELLS WITHOUT A KIT MODEL
# The bond pads of the pad ring have a LEF view only. They hold no logic, so
# each gets an empty module with the pins of its LEF.
: > "$out/physical.v"
for lef in "$platform"/lef/bondpad_*.lef; do
  [ -f "$lef" ] || continue
  awk '
    $1 == "MACRO" { name = $2 }
    $1 == "PIN" { pins = pins (pins == "" ? "" : ", ") $2 }
    END {
      printf "module %s (%s);\n", name, pins
      n = split(pins, list, ", ")
      for (i = 1; i <= n; i++)
        printf "  inout %s;\n", list[i]
      printf "endmodule\n\n"
    }
  ' "$lef" >> "$out/physical.v"
done

[ -n "$netlist" ] || exit 0

# MASTERS OF THE NETLIST
# Every master must have a model. Cells without logic are named, so that the
# log says plainly which instances the simulation leaves out.
awk '
  $1 == "module" || $1 == "macromodule" {
    name = $2
    sub(/[ \t(;].*/, "", name)
    defined[name] = 1
    next
  }
  match($0, /^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$\[\]]*)[ \t]*\(/) {
    count[$1]++
  }
  END {
    for (master in count)
      if (!(master in defined))
        print master, count[master]
  }
' "$netlist" | sort > "$out/masters.txt"
if [ ! -s "$out/masters.txt" ]; then
  echo "gate_models: no cell instance found in $netlist" >&2
  exit 1
fi

cat "$out/sg13g2_stdcell.v" "$out/sg13g2_io.v" "$out/sg13g2_sram.v" "$out/physical.v" |
  awk '$1 == "module" { name = $2; sub(/[ \t(;].*/, "", name); print name }' | sort -u > "$out/modelled.txt"
missing=$(awk 'NR == FNR { modelled[$1] = 1; next } !($1 in modelled) { printf " %s (%d)", $1, $2 }' \
  "$out/modelled.txt" "$out/masters.txt")
if [ -n "$missing" ]; then
  echo "gate_models: no model for the masters$missing" >&2
  exit 1
fi

physical='^(bondpad_|sg13g2_(antennanp|fill_|decap_|Filler|Corner|IOPad(Vdd|Vss|IOVdd|IOVss)$))'
awk -v pattern="$physical" '
  { cells += $2 }
  $1 ~ pattern { list = list sprintf(" %s (%d)", $1, $2); left += $2 }
  END {
    printf "gate_models: %d masters, %d instances\n", NR, cells
    if (left > 0)
      printf "gate_models: %d instances without logic are simulated as empty models:%s\n", left, list
  }
' "$out/masters.txt"
