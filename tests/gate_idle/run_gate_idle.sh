#!/bin/sh
# ----------------------------------------------------------------------------
# run_gate_idle.sh
# Workload run that counts gated clock edges while idle
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${GATE_IDLE_DIR:-$root/build/gate_idle}
cd "$root"

sh tests/sim_build.sh "$work" gate_idle_tb gate_idle tb/cqi_engine_tb.sv tests/gate_idle/gate_idle_tb.sv || {
  echo "GATE IDLE FAIL: build"
  exit 1
}

"$work/obj/gate_idle" +test=workload +period_ns=0.889 > "$work/gate_idle.log" 2>&1 || true
grep -E "^(GATE|BENCH)" "$work/gate_idle.log"
grep -q "^BENCH PASS" "$work/gate_idle.log" && grep -q "^GATE IDLE PASS" "$work/gate_idle.log"
