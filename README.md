# Mayenne-CQI

Mayenne-CQI is the channel-quality engine of a 4x4 MIMO handset modem. For every tone and
every rank and precoder hypothesis it forms the MMSE Gram matrix of the precoded channel,
factors it as L D L^H without square roots, derives the post-MMSE SINR of each layer for a
successive-cancellation receiver, maps SINR to mutual information, and reports a 4-bit
wideband CQI per codeword with subband and spatial differentials. It is one flat block,
`cqi_engine`, with six SRAM macros, on the ASAP7 kit at 1.125 GHz.

![Routed layout](runs/routed.png)

**Status: signed off (SIGNOFF PASS), runs signoff9 and signoff10 on the flow of commit 204745a
(the stage inputs of main's head are the same).** The RTL is frozen at commit bf290e0 (see
below). The flow took the design to GDS (route7, with the vt stage of route7-eco: 0
detailed-route markers) and the whole `signoff run` in both modes at SS, TT and FF passed every
check (signoff9: 28 passed; record not applicable, since the run wrote the figures that later
runs are held to), with signoff/pending empty. `make signoff` ran the sign-off command and then
the project's own checks on those views, and all of them passed. From a clean checkout of
1057d3d, `make signoff` rebuilt every stage from synthesis to GDS in an empty build folder, byte
for byte the same final views, and passed the sign-off command (28 passed, record 20 of 20
against signoff9's figures) and every project check, status 0 in 2 h 19 min on ten threads
(signoff10). CI from a clean clone with an empty HOME passes on 978b51b (ci5, 27.8 min). The
table gives the targets against the measured results; each figure names its run, and
runs/runs.csv gives the commit of each run. The layout picture is route7's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 273 tones x 12 hypotheses | at most 52,875 cycles | 52,804 cycles | signoff9 |
| Bench runs bit-exact with the model | 12 of 12 | 12 of 12 (16 of 16 items) | signoff9 |
| Line and branch coverage | 90% each | 99.6%, 99.1% | signoff9 |
| Mutants caught, default seed | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | signoff9 |
| Mutants caught, seed 2 | 26 of 30 all, 14 of 20 control | 29 of 30, 18 of 20 | bench3 |
| Cells at synthesis (planned size 100,000 in the limits) | at most 150,000 | 83,967 | signoff9 |
| Setup at SS, placed with scan, ideal clocks | WNS no worse than -45 ps | +10.3 ps | route5 |
| Setup and hold at global route, with repair | 0 | +9.7 ps setup, +15.0 ps hold, no overflow | route7 |
| Detailed-route markers | 0 | 0, GDS written | route7 |
| Setup and hold in func and shift at SS, TT and FF, routed and extracted (sign-off) | 0 | met: setup +10.1 ps (func, SS), hold +7.2 ps (FF) | signoff9 |
| LVS (metal and vias traced to the cells' pins) | pass | pass | signoff9 |
| DRC (kit deck), routing opens and shorts | clean | pass; 0 opens, 0 shorts | signoff9 |
| Clock slew at TT | 60 ps | 45.6 ps | signoff9 |
| Port-register skew, each clock, every corner | 44.45 ps (clk) about the mean of all registers | 39.0 ps at SS (last_sent), 0 of 367 over | signoff9 |
| RTL against the final netlist (rtl check) | every register proved | pass, 12,747 registers | signoff9 |
| Electrical: slew, capacitance, fanout, port buffers | pass | pass, 13 of 13 | signoff9 |
| Power on the workload's busy window, TT | reported | 67.23 mW (SRAMs as their stated figures: estimate) | signoff9 |
| Static IR drop per rail | 3% | 1.11% VDD, 1.00% VSS (feed points at the assumed M8 pitch) | signoff9 |
| Idle power over full load, TT | at most 14% | 4.18% | signoff9 (make signoff) |
| Vt mix | RVT at least 35%, SLVT at most 25% | 41.70% RVT, 0.71% SLVT | signoff9 (make signoff) |
| Scan shift through every chain, final netlist | pass | pass, 16 chains | signoff9 (make signoff) |
| Four-state reset check (RTL) | no unknown control output | pass, 140 samples | signoff9 (make signoff) |
| SRAM clock lead over the driving registers, FF (design review, finding 5) | about 60 ps | 50.1 to 77.5 ps; SRAM input hold +14.6 ps at worst; no hold buffer on an SRAM input | lead1 (route7's views) |

Figures that rest on the SRAM macros use their typical-only Liberty and are estimates.

## Open

- The tree and repair stages aim the port registers at the mean of the port registers alone,
  while sign-off holds them to the mean of all the clock's registers, which lay 21.7 ps later at
  SS on route7 (runs/route7.rst). The vt stage judges them against the sign-off mean on the
  extracted wires and moved one port tap from LVT to RVT to bring its 11 registers from 46.1 to
  38.9 ps early (route7-eco; sign-off 39.0 ps). Aiming the tree, scan and repair stages at the
  sign-off mean (route8, runs/route8.patch) passed sign-off too (signoff11) but left two root-branch
  registers 43.2 ps late, since the placement estimate's clock-wire error differs from branch to
  branch by about 17 ps; it was not taken (runs/route8.rst). A tree stage judged on clock wires
  matched to extraction, or late port registers moved in the vt stage, has not been tried.
- Buffer insertion on the routed database needs the detailed router again, which reroutes every
  window of this design and ran out of memory at 34 GB (eco1); the eco and vt stages change
  masters only.
- flow/scan_stitch.tcl, flow/repair.tcl and flow/groute.tcl each read the constraints on placement parasitics with
  the same six lines, and each has a small procedure that lists a cell's or a net's input pins; folding them
  into flow/clock_taps.tcl would make the tree stage run again, so they stay apart for now. For
  the same reason scripts/sram_lead.tcl repeats flow/cts.tcl's ten-line procedure that lists the
  registers driving a macro.
- `test_mode` is read by no cell; it is listed under [[allow]] with its reason.

`make handoff` writes the integration views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
from the final views into build/handoff, each Liberty corner in a session of its own; it ran on
route7's signed-off views (with the vt stage of route7-eco) after signoff9.

## RTL freeze

The RTL was frozen at commit bf290e0, the last commit that changed rtl/. The clock-tree,
scan, routing and sign-off runs since then (cts1, cts2, route0 to route7, eco1, eco2, vt2,
signoff1 to signoff9, rtl1, rtl2) asked for no RTL change: their misses were set by the flow (scan-port
constraints, chain order and ends, a shared tie net, port-register placement in the tree, the
synthesis's flop names, the order in which the flow read its constraints) or by the sign-off
configuration. The one report line about the RTL, structure's unread `test_mode`,
is answered in the configuration: the mode table holds the port for the chip's test
controller, and the block's scan muxes and clock-gate test enables take `scan_en`. Later RTL
changes need a reason from a report, a review or a failing test. The die outline that results
is 242.946 x 153.630 um (core 238.626 x 149.310 um at 54%, inside a 2.16 um margin; route7).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact reference model and the table generator |
| tb/ | Top-level self-checking testbench |
| tests/ | Case generator, unit benches, model test, reset check |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | Own checks: floorplan, scan shift, idle ratio, Vt mix; layout picture |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog,
Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model test, the four-state reset check,
`signoff run signoff/cqi_engine.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the globally placed database, and the
floorplan check. Thread counts are pinned by `NUM_CORES` (default 4).

`make signoff` rebuilds every stage that is missing or whose inputs have changed, runs the
whole `signoff run` and then the project's own checks (four-state reset, floorplan, scan
shift through every chain, idle ratio, Vt mix). The stages, each saving its database in
build/cqi_engine (or `BUILD_DIR`), are synth, floorplan, pdn, scan-swap, gplace, place, cts,
scan (chains stitched on the built tree, each starting and ending on a flop near the mean clock
arrival, behind an input buffer on scan_in), repair, groute, route, eco (hold by Vt swaps on
extracted parasitics), vt (LVT to RVT by setup slack, and port taps to RVT where their registers
lie early against the mean of all registers) and final (the routed database with the vt stage's
masters, DEF, netlist and GDS); `make handoff` writes the integration views. `SIGNOFF_ARGS`
passes options to the sign-off command, such as `--record` after a change that moves the
recorded figures (signoff9). A stage reruns
only when the content of its inputs changes. The project checks are make targets that depend on
the final stage, so a stage input changed while `make signoff` runs makes them rebuild that
stage and all after it (signoff5).
