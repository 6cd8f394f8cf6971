#!/bin/sh
# ----------------------------------------------------------------------------
# sim_models.sh
# Verilator models of the kit's clock gate and SRAM macros, written into a folder
# ----------------------------------------------------------------------------
# Usage: sh tests/sim_models.sh FOLDER  (FLOW_HOME names the flow's install)

set -eu

work=${1:?usage: sim_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$work"

# Latch model of the kit's clock gate, whose Liberty has no function
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# The kit's fakeram model ORs each write into the old word, so the copies write the word itself
for macro in fakeram_256x128 fakeram_256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$macro.v" > "$work/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$work/$macro.v" || { echo "SIM MODELS FAIL: the write of $macro.v is not the expected one"; exit 1; }
done
