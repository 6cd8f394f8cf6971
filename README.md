# Mayenne-CQI

Mayenne-CQI is the channel-quality engine of a 4x4 MIMO handset modem. For every tone and
every rank and precoder hypothesis it forms the MMSE Gram matrix of the precoded channel,
factors it as L D L^H without square roots, derives the post-MMSE SINR of each layer for a
successive-cancellation receiver, maps SINR to mutual information, and reports a 4-bit
wideband CQI per codeword with subband and spatial differentials. It is one flat block,
`cqi_engine`, with six SRAM macros, on the ASAP7 kit at 1.125 GHz.

![Routed layout](runs/routed.png)

**Status: not signed off.** The RTL is frozen at commit bf290e0 (see below). The second
routed pass (route2, with a tie cell for each constant) is routed to GDS: detailed routing
ended with 0 markers and 0 antenna violations, and the picture above is its final layout.
Its timing after routing, the whole sign-off run in both modes at every corner, and the own
checks on the final netlist are still open; the sign-off run was started on it. The table
below gives the targets against the measured results; each figure names its run, and
runs/runs.csv gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 273 tones x 12 hypotheses | at most 52,875 cycles | 52,804 cycles | bench1 |
| Bench runs bit-exact with the model | 12 of 12 | 12 of 12 | bench3 |
| Line and branch coverage | 90% each | 99.6%, 99.1% | bench3 |
| Mutants caught, default seed | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 | bench3 |
| Mutants caught, seed 2 | 26 of 30 all, 14 of 20 control | 29 of 30, 18 of 20 | bench3 |
| Cells at synthesis (planned size 100,000 in the limits) | at most 150,000 | 84,404 | place3 |
| Setup at SS, placed with scan, ideal clocks | WNS no worse than -45 ps | +10.1 ps | place3 |
| Setup and hold after the clock tree and scan | 0 | -38.2 ps setup, +13.3 ps hold (flow, FF margin 15 ps) | cts2 |
| Setup and hold at global route, with repair | 0 | -39.4 ps setup, +12.6 ps hold (TNS -0.8 ns) | route2 |
| Detailed-route markers | 0 | 0, GDS written | route2 |
| Constraints: sdc, exceptions, constrained (early sign-off run) | pass | pass | early2 |
| Scan shift through every chain | pass | pass on the final netlist | scan3 |
| Setup and hold at SS, TT and FF, routed and extracted (sign-off) | 0 | setup met in both modes; hold -7.4 ps at FF on 7 endpoints | signoff1 |
| Static IR drop per rail | 3% | pass (feed points at the assumed M8 pitch) | signoff1 |
| Idle power over full load, TT | at most 14% | 3.41% on the flat trial placement, no clock tree (estimate); the check fails on the wrapped-operator netlist (SAIF names with a slash) | place1, idle2 |
| Vt mix | RVT at least 35%, SLVT at most 25% | 7.23% RVT, 0.78% SLVT on the final database (fails); 41.83% RVT after the recovery trial at global route, not yet in the flow | scan3, vt1 |
| DRC and LVS | clean | LVS pass; DRC still running when recorded | signoff1 |

Figures that rest on the SRAM macros use their typical-only Liberty and are estimates.

## RTL freeze

The RTL was frozen at commit bf290e0, the last commit that changed rtl/. The clock-tree,
scan and routing runs since then (cts1, cts2, route0, route1) asked for no RTL change: their
misses were set by the flow (scan-port constraints, chain order, a shared tie net, port
register placement in the tree). Later RTL changes need a reason from a report, a review or
a failing test. The die outline of the current floorplan is 243.702 x 153.900 um (core
239.382 x 149.580 um at 54%, inside a 2.16 um margin).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact reference model and the table generator |
| tb/ | Top-level self-checking testbench |
| tests/ | Case generator, unit benches, model test, reset check |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | Own checks of the floorplan and scan |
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
build/cqi_engine, are synth, floorplan, pdn, scan-swap, gplace, place, cts, scan (chains
stitched on the built tree), repair, groute, route, eco and final; `make handoff` writes the
integration views. A stage reruns only when the content of its inputs changes.
The eco stage (flow/eco.tcl) has not yet run on a routed database, and `make signoff` has not
yet been run from a clean checkout.
