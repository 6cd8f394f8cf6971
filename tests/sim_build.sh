#!/bin/sh
# ----------------------------------------------------------------------------
# sim_build.sh
# Verilator build of the RTL with the kit's clock-gate and SRAM models and a bench
# ----------------------------------------------------------------------------
# Usage, from the project root: sh tests/sim_build.sh FOLDER TOP BINARY BENCH_FILE...
# RTL_DIR names another copy of rtl/, NUM_CORES the build jobs and FLOW_HOME the flow's install.
# The binary is FOLDER/obj/BINARY and the build log FOLDER/build.log.

set -eu

work=${1:?usage: sim_build.sh FOLDER TOP BINARY BENCH_FILE...}
top=${2:?usage: sim_build.sh FOLDER TOP BINARY BENCH_FILE...}
binary=${3:?usage: sim_build.sh FOLDER TOP BINARY BENCH_FILE...}
shift 3
rtl_dir=${RTL_DIR:-rtl}
jobs=${NUM_CORES:-4}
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
  grep -q "mem\[addr_in\] <= wd_in;" "$work/$macro.v" || { echo "the write of $macro.v is not the expected one"; exit 1; }
done

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module "$top" --Mdir "$work/obj" -o "$binary" \
  "$work/icg_model.sv" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" $rtl "$@" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
