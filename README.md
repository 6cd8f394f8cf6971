# Mayenne-CQI

Mayenne-CQI is the channel-quality engine of a 4x4 MIMO handset modem. For every tone and
every rank and precoder hypothesis it forms the MMSE Gram matrix of the precoded channel,
factors it as L D L^H without square roots, derives the post-MMSE SINR of each layer for a
successive-cancellation receiver, maps SINR to mutual information, and reports a 4-bit
wideband CQI per codeword with subband and spatial differentials. It is one flat block,
`cqi_engine`, with six SRAM macros, on the ASAP7 kit at 1.125 GHz.

![Placed layout](runs/placed.png)

**Status: not signed off.** The design is placed with scan flip-flops at the real clock.
A first clock tree has been built. Routing, GDS and the whole sign-off run are open. The table below gives the
targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 273 tones x 12 hypotheses | at most 52,875 cycles | 52,804 cycles | bench1 |
| Bench runs bit-exact with the model | 12 of 12 | 12 of 12 | bench1 |
| Line and branch coverage | 90% each | 99.6%, 99.1% | bench1 |
| Mutants caught | 85% all, 70% control | 93.3%, 90.0% | bench2 |
| Cells at synthesis (planned size 100,000 in the limits) | at most 150,000 | 84,404 | synth2 |
| Setup at SS, placed with scan, 0.889 ns | WNS no worse than -45 ps | -39.5 ps | place2 |
| Setup and hold after the clock tree | 0 | -244.7 ps setup (scan-in pin), -12.4 ps hold | cts1 |
| Setup and hold at SS and FF, routed | 0 | not run | |
| Static IR drop per rail | 3% | not run | |
| Idle power over full load, TT | at most 14% | 3.41% at placement, no clock tree (estimate) | place1 |
| Vt mix | RVT at least 35%, SLVT at most 25% | 64.9% RVT, 8.9% SLVT at placement | place1 |
| DRC and LVS | clean | not run | |

runs/runs.csv gives each run with the commit it was made from. Figures that rest on the SRAM
macros use their typical-only Liberty and are estimates.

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
floorplan check. `make signoff` rebuilds every stage from a clean
checkout and runs the whole sign-off. Thread counts are pinned by `NUM_CORES` (default 4).
