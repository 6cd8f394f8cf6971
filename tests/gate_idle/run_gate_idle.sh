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
cd "$root"
mkdir -p "$work"

sh tests/sim_models.sh "$work" || { echo "GATE IDLE FAIL: models"; exit 1; }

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
