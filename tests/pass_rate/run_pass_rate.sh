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
cd "$root"

sh tests/sim_build.sh "$work" rate_probe_tb pass_rate tb/cqi_engine_tb.sv tests/pass_rate/rate_probe_tb.sv || {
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
