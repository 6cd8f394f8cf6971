#!/bin/sh
# ----------------------------------------------------------------------------
# run_gate_idle.sh
# Workload run that counts gated clock edges while idle
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${GATE_IDLE_DIR:-$root/build/gate_idle}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${NUM_CORES:-4}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
cd "$root"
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
  grep -q "mem\[addr_in\] <= wd_in;" "$work/$macro.v" || { echo "GATE IDLE FAIL: the write of $macro.v is not the expected one"; exit 1; }
done

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module gate_idle_tb --Mdir "$work/obj" -o gate_idle \
  "$work/icg_model.sv" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" $rtl \
  tb/cqi_engine_tb.sv tests/gate_idle/gate_idle_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "GATE IDLE FAIL: build"
  exit 1
}

"$work/obj/gate_idle" +test=workload +period_ns=0.889 > "$work/gate_idle.log" 2>&1 || true
grep -E "^(GATE|BENCH)" "$work/gate_idle.log"
grep -q "^BENCH PASS" "$work/gate_idle.log" && grep -q "^GATE IDLE PASS" "$work/gate_idle.log"
