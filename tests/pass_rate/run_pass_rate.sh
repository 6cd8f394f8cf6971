#!/bin/sh
# ----------------------------------------------------------------------------
# run_pass_rate.sh
# Full-size passes after a short one, each SB_SIZE from 15 to 31, on the RTL
# ----------------------------------------------------------------------------
# The bench's pass_rate test takes about a million cycles, too long for the sign-off bench, whose
# runs are repeated for every mutant, so it runs here on the same bench and models, under a probe
# that counts the frames lost between fixed-phase units (tests/pass_rate/rate_probe_tb.sv).

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PASS_RATE_DIR:-$root/build/pass_rate}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${NUM_CORES:-4}
cd "$root"
mkdir -p "$work"

sh tests/sim_models.sh "$work" || { echo "PASS RATE FAIL: models"; exit 1; }

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module rate_probe_tb --Mdir "$work/obj" -o pass_rate \
  "$work/icg_model.sv" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" $rtl \
  tb/cqi_engine_tb.sv tests/pass_rate/rate_probe_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "PASS RATE FAIL: build"
  exit 1
}

# Every SB_SIZE runs past a miss. The bench ends with $finish either way, so its verdict lines
# and the probe's decide.
"$work/obj/pass_rate" +test=pass_rate +period_ns=0.889 +verilator+error+limit+1000 \
  > "$work/pass_rate.log" 2>&1 || true
grep -E "^(FIGURE|BENCH|PROBE)" "$work/pass_rate.log"
grep -q "^BENCH PASS" "$work/pass_rate.log" && ! grep -q "^BENCH FAIL" "$work/pass_rate.log" \
  && grep -q "^PROBE PASS" "$work/pass_rate.log"
