#!/bin/sh
# ----------------------------------------------------------------------------
# clamp_rows.sh
# Builds and runs the exhaustive row block check
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}/clamp_rows
limit=${FORMAL_SECONDS:-1800}
rm -rf "$work"
mkdir -p "$work"

# The check reads the rows, operand registers and extra row inside gram_lane
verilator --cc --exe --build -O2 -j 2 --public-flat-rw -Wno-fatal --top-module gram_lane \
  -Mdir "$work/obj" -CFLAGS -O2 \
  "$root/rtl/gram_lane.sv" "$root/rtl/gram_compress.sv" "$root/tests/formal/clamp_rows.cpp" \
  -o clamp_rows > "$work/build.log" 2>&1

failed=0
for run in "clamp_rows pass" "clamp_rows_wrong fail"; do
  set -- $run
  option=""
  [ "$2" = fail ] && option="--wrong-offset"
  start=$(date +%s)
  timeout "$limit" "$work/obj/clamp_rows" $option > "$work/$1.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  if grep -q "^ROWS PASS" "$work/$1.log"; then
    verdict=PASS
  elif grep -q "^ROWS FAIL" "$work/$1.log"; then
    verdict=FAIL
  else
    verdict=ERROR
  fi
  case "$2:$verdict" in
    pass:PASS|fail:FAIL) echo "PROOF $verdict $1 ($seconds s, as expected)" ;;
    *) echo "PROOF $verdict $1 ($seconds s, expected $2)"; failed=1 ;;
  esac
done

exit $failed
