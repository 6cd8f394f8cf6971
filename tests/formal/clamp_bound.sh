#!/bin/sh
# ----------------------------------------------------------------------------
# clamp_bound.sh
# Runs the imaginary bound lemmas in z3
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}/clamp_bound
limit=${FORMAL_SECONDS:-1800}
rm -rf "$work"
mkdir -p "$work"

# Every check of the lemma file must answer unsat, and every check of the wrong file sat
failed=0
for run in "clamp_bound unsat" "clamp_bound_wrong sat"; do
  set -- $run
  file=$root/tests/formal/$1.smt2
  start=$(date +%s)
  timeout "$limit" z3 -T:"$limit" "$file" > "$work/$1.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  checks=$(grep -c "^(check-sat)" "$file")
  answers=$(grep -c "^$2\$" "$work/$1.log" || true)
  others=$(grep -v "^$2\$" "$work/$1.log" | grep -c -v "^[a-z_]*\$" || true)
  if [ "$answers" -eq "$checks" ] && [ "$others" -eq 0 ]; then
    [ "$2" = unsat ] && verdict=PASS || verdict=FAIL
  else
    verdict=UNDECIDED
  fi
  [ "$2" = unsat ] && expected=pass || expected=fail
  case "$expected:$verdict" in
    pass:PASS|fail:FAIL) echo "PROOF $verdict $1 ($seconds s, $answers of $checks $2, as expected)" ;;
    *) echo "PROOF $verdict $1 ($seconds s, $answers of $checks $2, expected $expected)"; failed=1 ;;
  esac
done

exit $failed
