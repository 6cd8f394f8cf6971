#!/bin/sh
# ----------------------------------------------------------------------------
# hold_margin_trial.sh
# Repair and global route at another hold margin
# ----------------------------------------------------------------------------

# Usage, from the project root: sh scripts/hold_margin_trial.sh BUILD MARGIN TRIAL [THREADS]
#
# BUILD holds the scan stage's database (scan.odb). Copies of flow/repair.tcl and flow/groute.tcl
# with their hold margin of 15 ps replaced by MARGIN are written to TRIAL and run there, in order,
# on that database; the flow itself is not changed. Each copy must differ from its original in
# exactly the margin, or the trial stops.

set -eu

build=$1
margin=$2
trial=$3
threads=${4:-4}

mkdir -p "$trial/logs"
ln -sfn "$(cd "$build" && pwd)/scan.odb" "$trial/scan.odb"

for stage in repair groute; do
    sed "s/-hold_margin 15\b/-hold_margin $margin/" "flow/$stage.tcl" > "$trial/$stage.tcl"
    changed=$(diff "flow/$stage.tcl" "$trial/$stage.tcl" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "hold_margin_trial: $changed lines of flow/$stage.tcl changed, not one"
        exit 1
    fi
done

for stage in repair groute; do
    BUILD_DIR=$trial openroad -exit -no_init -threads "$threads" -log "$trial/logs/$stage.log" "$trial/$stage.tcl" \
        > /dev/null
done
grep -h 'hold buffers in all\|Inserted [0-9]* hold buffers' "$trial/logs/repair.log" "$trial/logs/groute.log"
