#!/bin/sh
# ----------------------------------------------------------------------------
# run_reset_check.sh
# Icarus four-state reset check of the engine
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/reset_check
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$root"
mkdir -p "$work"

# Clock-gate cell and its latch primitive, copied from the kit at run time
awk '/^primitive altos_latch \(/ && !p { on = 1 } on { print } on && /^endprimitive/ { on = 0; p = 1 }' \
  "$cells" > "$work/icg_cell.v"
awk '/^`timescale/ { ts = $0 } /^module ICGx1_ASAP7_75t_R / { print ts; on = 1 } on { print } on && /^endmodule/ { on = 0 }' \
  "$cells" >> "$work/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_R" "$work/icg_cell.v" || { echo "RESET CHECK FAIL: no ICGx1 model in $cells"; exit 1; }

# Icarus cannot parse the edge path in the fakeram specify blocks, so run-time copies leave them out
for macro in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
done

# RTL in the order of design.json, else the table package first
rtl=""
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))')
fi
if [ -z "$rtl" ]; then
  rtl=$(echo rtl/cqi_tables_pkg.sv $(ls rtl/*.sv | grep -v cqi_tables_pkg.sv))
fi

# Icarus lacks unpacked array parameters, so the RTL is elaborated by Yosys first. Its
# multiplexers merge unknown selects, which makes the check stricter than RTL if-semantics.
cat > "$work/cell_ports.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
EOF
yosys -q -l "$work/yosys.log" -p "read_verilog -lib $work/cell_ports.v; read_slang $rtl --top cqi_engine; \
  hierarchy -top cqi_engine; proc; chformal -remove; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
  write_verilog -noattr $work/cqi_engine_elab.v" > /dev/null 2>&1 || {
  tail -20 "$work/yosys.log"
  echo "RESET CHECK FAIL: elaboration"
  exit 1
}

iverilog -g2012 -gspecify -o "$work/reset_check.vvp" -s reset_check_tb \
  tests/reset_check/reset_check_tb.sv "$work/icg_cell.v" "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" \
  "$work/cqi_engine_elab.v" 2> "$work/iverilog.log" || {
  grep -v "Timing checks" "$work/iverilog.log"
  echo "RESET CHECK FAIL: compile"
  exit 1
}

vvp -n "$work/reset_check.vvp" > "$work/reset_check.log" 2>&1 || true
grep -v "finish called" "$work/reset_check.log"
grep -q "^RESET CHECK PASS" "$work/reset_check.log" || exit 1
