#!/bin/sh
# ----------------------------------------------------------------------------
# clamp_compress.sh
# Row sum proofs of the lane compressors
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}/clamp_compress
limit=${FORMAL_SECONDS:-1800}
rm -rf "$work"
mkdir -p "$work"

# ABC's dprove sweeps the equivalent group sums of a level first. A plain SAT or PDR run
# on the same miter found no answer in 10 minutes for 8 rows.
failed=0
for config in "24 6 pass" "25 6 pass" "8 2 pass" "24 6 fail" "25 6 fail" "8 2 fail"; do
  set -- $config
  name=clamp_compress_$1
  defines=""
  if [ "$3" = fail ]; then
    name=${name}_wrong
    defines="-DWRONG_CARRY"
  fi

  cat > "$work/$name.ys" <<YOSYS
read_slang -G IN_ROWS=$1 -G OUT_ROWS=$2 $defines $root/tests/formal/clamp_compress.sv $root/rtl/gram_compress.sv --top clamp_compress
prep -top clamp_compress
flatten
chformal -lower
setundef -undriven -anyseq
miter -assert clamp_compress
hierarchy -top clamp_compress
techmap
opt -fast
aigmap
write_aiger -zinit $work/$name.aig
YOSYS

  start=$(date +%s)
  if yosys -q -l "$work/$name.yosys.log" "$work/$name.ys" > /dev/null 2>&1; then
    timeout "$limit" yosys-abc -c "read_aiger $work/$name.aig; print_stats; strash; dprove" \
      > "$work/$name.log" 2>&1 || true
  fi
  seconds=$(( $(date +%s) - start ))

  if grep -q "^UNSATISFIABLE" "$work/$name.log" 2>/dev/null; then
    verdict=PASS
  elif grep -q "^SATISFIABLE" "$work/$name.log" 2>/dev/null; then
    verdict=FAIL
  elif [ -f "$work/$name.log" ]; then
    verdict=UNDECIDED
  else
    verdict=ERROR
  fi

  case "$3:$verdict" in
    pass:PASS|fail:FAIL) echo "PROOF $verdict $name ($seconds s, as expected)" ;;
    *) echo "PROOF $verdict $name ($seconds s, expected $3)"; failed=1 ;;
  esac
done

exit $failed
