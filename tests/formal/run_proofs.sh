#!/bin/sh
# ----------------------------------------------------------------------------
# run_proofs.sh
# Proofs behind the default-seed mutant survivors
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}
limit=${FORMAL_SECONDS:-1800}
jobs=${FORMAL_JOBS:-3}
rm -rf "$work"
mkdir -p "$work"
# The tasks run inside the folder, so a relative FORMAL_DIR is made absolute
work=$(cd "$work" && pwd)
python3 "$root/tests/formal/make_variants.py" "$work/variants"

gram_rtl="ch_buffer.sv gram_former.sv gram_lane.sv gram_compress.sv gram_round.sv sram_256x128.sv"
mapper_rtl="cqi_tables_pkg.sv mi_mapper.sv mi_store.sv sram_256x64.sv"
lane_sums="w:u_gram.lanes[0].u_lane.sum_re w:u_gram.lanes[0].u_lane.sum_im w:u_gram.lanes[1].u_lane.sum_re w:u_gram.lanes[1].u_lane.sum_im"

# Name, expected verdict (pass or fail), mode, depth, engine, top, own files, RTL files,
# defines, extra script lines. Undriven nets (the ring macro data) become free inputs before
# any optimization, because opt would otherwise treat them as convenient constants.
proof() {
  {
    printf '[options]\nmode %s\n' "$3"
    [ "$4" = "-" ] || printf 'depth %s\n' "$4"
    printf '\n[engines]\n%s\n\n[script]\n' "$5"
    printf 'read_slang %s %s %s --top %s\n' "$9" "$7" "$8" "$6"
    printf 'prep -top %s\n%s\n' "$6" "${10}"
    printf 'setundef -undriven -anyseq\nsetundef -anyseq\n\n[files]\n'
    for file in $7; do
      if [ -f "$work/variants/$file" ]; then
        printf '%s\n' "$work/variants/$file"
      else
        printf '%s\n' "$root/tests/formal/$file"
      fi
    done
    for file in $8; do
      printf '%s\n' "$root/rtl/$file"
    done
  } > "$work/$1.sby"
  printf '%s %s %s\n' "$1" "$2" "${task_limit:-$limit}" >> "$work/expected"
}

# 12: an idle mapper and MI store hold their registers and outputs under a free clock edge
proof mapper_idle pass prove 1 "smtbmc yices" mapper_idle \
  "mapper_idle.sv macro_stubs.sv" "$mapper_rtl" "" ""
proof mapper_idle_wrong fail bmc 3 "smtbmc yices" mapper_idle \
  "mapper_idle.sv macro_stubs.sv" "$mapper_rtl" "-DWRONG_QUIET" ""

# 18: the positive clamp of lane 1 imaginary rounder at off-diagonal positions within
# the rank, on the full lanes
proof clamp_off_diagonal pass prove - "abc pdr" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DOFF_DIAGONAL" \
  "setundef -undriven -anyseq
memory_map -formal
techmap"

# 95 and 107: stale entries from a diagonal-step off_done never reach a full bank
proof off_done_check pass prove - "abc pdr" gram_ring \
  "gram_ring.sv off_done_check.sv macro_stubs.sv" "$gram_rtl" "" ""
proof off_done_check_wrong fail prove - "abc pdr" gram_ring \
  "gram_ring.sv off_done_check.sv macro_stubs.sv" "$gram_rtl" "-DWRONG_UNQUALIFIED" ""

# 95 and 107: the variant keeps every output, and the off-diagonal words while valid
proof off_done_miter pass prove 3 "smtbmc yices" gram_miter \
  "gram_miter.sv off_done_check.sv macro_stubs.sv gram_former_off_done.sv" "$gram_rtl" \
  "-DOFF_DONE_CHECK_ASSUMED" ""
proof off_done_miter_wrong fail bmc 16 "smtbmc yices" gram_miter \
  "gram_miter.sv off_done_check.sv macro_stubs.sv gram_former_off_done.sv" "$gram_rtl" \
  "-DOFF_DONE_CHECK_ASSUMED -DWRONG_ALL_BANKS" ""

# 18: the same clamp at the diagonal of position 3 for rank 4, lane sums cut to free values
proof clamp_diagonal pass prove - "abc pdr" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "" \
  "cutpoint -noscopeinfo $lane_sums
setundef -undriven -anyseq
memory_map -formal
techmap"
proof clamp_diagonal_wrong fail bmc 30 "smtbmc yices" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DWRONG_RANK" \
  "cutpoint -noscopeinfo $lane_sums"

# 18: the positive clamp of lane 1 imaginary rounder at off-diagonal positions within the
# rank, lane sums cut to free values and bounded by their diagonals
proof clamp_off_bound pass prove - "abc pdr" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DOFF_DIAGONAL -DLANE_BOUND" \
  "cutpoint -noscopeinfo $lane_sums
setundef -undriven -anyseq
memory_map -formal
techmap"
proof clamp_off_bound_wrong fail bmc 30 "smtbmc yices" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DOFF_DIAGONAL -DLANE_BOUND -DWRONG_BOUND" \
  "cutpoint -noscopeinfo $lane_sums"
proof clamp_off_rank_wrong fail bmc 30 "smtbmc yices" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DOFF_DIAGONAL -DLANE_BOUND -DWRONG_RANK" \
  "cutpoint -noscopeinfo $lane_sums"
proof clamp_off_pairing_wrong fail bmc 40 "smtbmc yices" gram_ring \
  "gram_ring.sv clamp_check.sv macro_stubs.sv" "$gram_rtl" "-DOFF_DIAGONAL -DLANE_BOUND -DWRONG_LOAD_DELAY" \
  "cutpoint -noscopeinfo $lane_sums"

# 18: the lane sums of a target, compressor outputs cut to free values of the same row sum
lane_rtl="gram_lane.sv gram_compress.sv"
lane_cuts="w:part_re_next w:part_im_next w:acc_re_next w:acc_im_next"
proof clamp_lane pass prove 8 "smtbmc yices" gram_lane \
  "clamp_lane.sv" "$lane_rtl" "" "cutpoint -noscopeinfo $lane_cuts"
proof clamp_lane_wrong fail bmc 10 "smtbmc yices" gram_lane \
  "clamp_lane.sv" "$lane_rtl" "-DWRONG_WINDOW" "cutpoint -noscopeinfo $lane_cuts"

# 95 and 107: the arithmetic units of the factor loop give a result that depends only on
# the operands of its issue cycle, from any power-up state
factor_rtl="cqi_tables_pkg.sv factor_unit.sv factor_store.sv sram_256x128.sv pivot_reciprocal.sv pivot_update.sv square_normalize.sv column_scale.sv trailing_update.sv mult18.sv"
reciprocal_products="w:u_first_reciprocal.estimate w:u_first_reciprocal.refined w:u_second_reciprocal.estimate w:u_second_reciprocal.refined"
proof factor_latency pass bmc 10 "smtbmc yices" factor_latency \
  "factor_latency.sv" "$factor_rtl" "" "cutpoint -noscopeinfo $reciprocal_products"
proof factor_latency_wrong fail bmc 10 "smtbmc --keep-going yices" factor_latency \
  "factor_latency.sv" "$factor_rtl" "-DWRONG_LATENCY" "cutpoint -noscopeinfo $reciprocal_products"

# 95 and 107: off-diagonal words that differ while g_valid is low change no output of the
# factor loop or store and no store word. The unit results are cut in both copies and tied
# by the latency proof above. The register arrays of the loop are mapped to flip-flops,
# because the trace of abc bmc3 cannot be converted with them left as memories. The first
# TH admitted after reset leaves the loop in step 57, so the wrong run goes to 60.
factor_cuts=""
for copy in u_first u_second; do
  for net in recip_mantissa recip_exponent square_mantissa square_shift update_result \
      scaled_re scaled_im updated_re updated_im; do
    factor_cuts="$factor_cuts w:$copy.$net"
  done
done
proof factor_miter pass prove 2 "smtbmc yices" factor_miter \
  "factor_miter.sv factor_macro.sv" "$factor_rtl" "" \
  "cutpoint -noscopeinfo $factor_cuts
memory_map"
proof factor_miter_wrong fail bmc 60 "abc bmc3" factor_miter \
  "factor_miter.sv factor_macro.sv" "$factor_rtl" "-DWRONG_UNCONSTRAINED" \
  "cutpoint -noscopeinfo $factor_cuts
memory_map"

all_rtl="cqi_tables_pkg.sv cdc_capture.sv cdc_reset_rx.sv cdc_toggle_rx.sv cdc_toggle_tx.sv ch_buffer.sv ch_ingress.sv clock_gate.sv column_scale.sv cqi_engine.sv cqi_quantizer.sv factor_store.sv factor_unit.sv gram_compress.sv gram_former.sv gram_lane.sv gram_round.sv mi_mapper.sv mi_store.sv mult18.sv pass_ctrl.sv pivot_reciprocal.sv pivot_update.sv reg_port.sv reset_sync.sv rpt_egress.sv sinr_unit.sv square_normalize.sv sram_256x128.sv sram_256x64.sv sync_2ff.sv trailing_update.sv"

# Whole block with the register port as a black box cut to free outputs. Every flop's
# clock net becomes its enable (tests/formal/quiet_clock.sv), so a unit behind a closed
# gate holds. ABC gets all assertions ORed into one output, so that the helper
# invariants strengthen each other.
quiet_model="cutpoint -blackbox -noscopeinfo
setundef -undriven -anyseq
flatten
opt_clean
memory_map
opt_clean
dffunmap
select -assert-none t:\$dff r:CLK_POLARITY=0 %i
select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$dlatch t:\$adlatch t:\$sr t:\$mem_v2
techmap -D QUIET_CLOCK_MAP -map quiet_clock.sv
techmap"

# 12: the mapper and MI store are quiet in every cycle where their gate is closed
proof quiet_gate pass prove - "abc orpos; pdr" quiet_engine \
  "quiet_engine.sv quiet_clock.sv macro_stubs.sv" "$all_rtl" "--blackboxed-module reg_port" "$quiet_model"
proof quiet_gate_wrong fail bmc 40 "abc bmc3" quiet_engine \
  "quiet_engine.sv quiet_clock.sv macro_stubs.sv" "$all_rtl" "--blackboxed-module reg_port -DWRONG_QUIET" "$quiet_model"

# 12: the same helpers split into five groups. Each task proves one group by k-induction and
# assumes that every helper held in the cycle before (QUIET_GROUP in quiet_engine.sv), so the
# five together hold in every cycle by induction over the cycles.
for group in 1 2 3 4 5; do
  proof quiet_group$group pass prove 2 "smtbmc yices" quiet_engine \
    "quiet_engine.sv quiet_clock.sv macro_stubs.sv" "$all_rtl" \
    "--blackboxed-module reg_port -DQUIET_GROUP=$group" "$quiet_model"
done
proof quiet_group_wrong fail bmc 8 "smtbmc yices" quiet_engine \
  "quiet_engine.sv quiet_clock.sv macro_stubs.sv" "$all_rtl" \
  "--blackboxed-module reg_port -DQUIET_GROUP=1 -DWRONG_QUIET" "$quiet_model"

# 95 and 107: the ring, both Gram formers and both factor loops and stores joined as in the
# engine, every output toward the rest of the block equal in every cycle. Its k-induction
# took 1649 to 1854 s, so it has an hour of its own. All five macros
# take the factor macro model. The three ring macros then read free data and lose its
# address check, as in the Gram proofs. The wrong run keeps only its own assertions, which
# fail when the stale words first reach the factor loop.
gram_factor_rtl="cqi_tables_pkg.sv ch_buffer.sv gram_former.sv gram_lane.sv gram_compress.sv gram_round.sv sram_256x128.sv factor_unit.sv factor_store.sv pivot_reciprocal.sv pivot_update.sv square_normalize.sv column_scale.sv trailing_update.sv mult18.sv"
gram_factor_files="gram_factor_miter.sv gram_miter.sv off_done_check.sv factor_miter.sv factor_macro.sv gram_former_off_done.sv"
gram_factor_cuts=""
for copy in u_first u_second; do
  for net in recip_mantissa recip_exponent square_mantissa square_shift update_result \
      scaled_re scaled_im updated_re updated_im; do
    gram_factor_cuts="$gram_factor_cuts w:u_factor_pair.$copy.$net"
  done
done
ring_checks="w:u_gram_pair.u_ch_buffer.macro_ce %co6 t:\$check %i a:src=*factor_macro.sv:* %i"
gram_factor_model="select -assert-count 3 $ring_checks
chformal -remove $ring_checks
cutpoint -noscopeinfo w:u_gram_pair.u_ch_buffer.u_ch*.u_macro.rd_out
cutpoint -noscopeinfo $gram_factor_cuts
memory_map
select -set gram_side t:\$check a:src=*gram_miter.sv:* a:src=*gram_former.sv:* %u a:src=*gram_former_off_done.sv:* %u a:src=*off_done_check.sv:* %u %i
select -set own t:\$check a:src=*gram_factor_miter.sv:* %i
select -set factor_side t:\$check @gram_side %d @own %d
select -assert-count 164 @factor_side"
task_limit=3600
proof gram_factor_miter pass prove 3 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR" \
  "$gram_factor_model
select -assert-count 25 @gram_side
select -assert-count 0 @own"
task_limit=
proof gram_factor_miter_wrong fail bmc 30 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR -DWRONG_LOOP_INPUT" \
  "$gram_factor_model
select -assert-count 25 @gram_side
select -assert-count 12 @own
chformal -assert -remove @gram_side @factor_side"

# 95 and 107, the same model split in two for a shorter run. The Gram side drops every
# factor-side constraint and assumes g_ready equal up to the previous cycle only. The factor
# side assumes every Gram-side assertion up to the current cycle. By induction over the
# cycles the two together give every assertion of gram_factor_miter.
proof gram_factor_gram pass prove 3 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR -DGRAM_SIDE" \
  "$gram_factor_model
select -assert-count 25 @gram_side
select -assert-count 1 @own
chformal -remove @factor_side"
proof gram_factor_gram_wrong fail bmc 16 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR -DGRAM_SIDE -DWRONG_ALL_BANKS" \
  "$gram_factor_model
select -assert-count 13 @gram_side
select -assert-count 1 @own
chformal -remove @factor_side"
proof gram_factor_loop pass prove 2 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR" \
  "$gram_factor_model
select -assert-count 25 @gram_side
select -assert-count 0 @own
chformal -assert -assert2assume @gram_side"
proof gram_factor_loop_wrong fail bmc 30 "smtbmc yices" gram_factor_miter \
  "$gram_factor_files" "$gram_factor_rtl" "-DOFF_DONE_CHECK_ASSUMED -DGRAM_FACTOR -DWRONG_LOOP_INPUT" \
  "$gram_factor_model
select -assert-count 25 @gram_side
select -assert-count 12 @own
chformal -assert -assert2assume @gram_side
chformal -assert -remove @factor_side"

# Run the proofs, then read each verdict against the expected one. PROOF_ONLY names a subset.
cd "$work"
if [ -n "${PROOF_ONLY:-}" ]; then
  for name in $PROOF_ONLY; do
    case $name in clamp_scripts|ports) continue ;; esac
    grep -q "^$name " expected || { echo "run_proofs: no task $name" >&2; exit 2; }
    grep "^$name " expected
  done > expected.only
  mv expected.only expected
fi
cut -d' ' -f1,3 expected | xargs -P "$jobs" -L1 sh -c \
  'timeout "$1" sby -f "$0.sby" > "$0.log" 2>&1; echo $? > "$0.rc"'

failed=0
while read -r name expected task_seconds; do
  rc=$(cat "$name.rc")
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$name.log" | tail -1)
  if [ "$rc" -eq 124 ]; then
    verdict=UNDECIDED
  elif grep -q "DONE (PASS" "$name.log"; then
    verdict=PASS
  elif grep -q "DONE (FAIL" "$name.log"; then
    verdict=FAIL
  elif grep -q "DONE (UNKNOWN" "$name.log"; then
    verdict=UNDECIDED
  else
    verdict=ERROR
  fi
  case "$expected:$verdict" in
    pass:PASS|fail:FAIL) echo "PROOF $verdict $name (${seconds:-$task_seconds} s, as expected)" ;;
    *) echo "PROOF $verdict $name (${seconds:-$task_seconds} s, expected ${expected})"; failed=1 ;;
  esac
done < expected

# Steps outside sby, run with every task or when PROOF_ONLY names them
selected() {
  [ -z "${PROOF_ONLY:-}" ] || case " $PROOF_ONLY " in *" $1 "*) true ;; *) false ;; esac
}

# 18: bound lemmas, compressor row sums and the exhaustive row block check
if selected clamp_scripts; then
  for script in clamp_bound.sh clamp_compress.sh clamp_rows.sh; do
    FORMAL_DIR="$work" "$root/tests/formal/$script" || failed=1
  done
fi

# The cut behind the 95 and 107 proofs: every net from the ring, Gram former, factor unit
# and store to the rest of the block is compared by gram_factor_miter
selected ports && if python3 "$root/tests/formal/gram_factor_ports.py" --work "$work/ports" > ports.log 2>&1; then
  echo "PORTS PASS gram_factor"
else
  echo "PORTS FAIL gram_factor (ports.log)"
  failed=1
fi

exit $failed
