#!/bin/sh
# Usage: scripts/gate_models.sh OUTPUT_FOLDER
set -e

out=${1:?output folder}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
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
