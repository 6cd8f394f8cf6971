# Mayenne-CQI

Mayenne-CQI is the channel-quality engine of a 4x4 MIMO handset modem. For every tone and
every rank and precoder hypothesis it forms the MMSE Gram matrix of the precoded channel,
factors it as L D L^H without square roots, derives the post-MMSE SINR of each layer for a
successive-cancellation receiver, maps SINR to mutual information, and reports a 4-bit
wideband CQI per codeword with subband and spatial differentials. It is one flat block,
`cqi_engine`, with six SRAM macros, on the ASAP7 kit at 1.125 GHz.

![Layout of revision 3, run dev7: macros, cells shaded by unit, pin edges](runs/layout.png)

**Status: release 1.4 (commit 7a1536a, tag v1.4, run release6) is revision 3, rebuilt from a
clean checkout and signed off: SIGNOFF PASS in a `--release` run (29 passed, lock 2 of 2, record
20 of 20, nothing open or unrun).** Revision 3 (ID 32'h4351_4903) mends five faults of revision 2
in abort, reset and register-port handling and in the spatial differential (Mayenne-CQI
interface specification, section 1). Its layout is built by the base flow from synthesis to GDS
on the frozen outline. Release6 reproduced the layout of run dev7 (runs/dev7.rst) byte for byte:
every saved database, the final DEF and netlist, and the hand-off netlist, LEF, Liberty models and
SDC files (runs/release6.rst). Setup is +12.9 ps and hold +4.0 ps, port-register skew 20.8 ps at
worst and the die 37,324 um2. Every project check passed, and `make handoff-check` (Liberty 4 x
580 arcs, LEF 0 misses) and `make sdc-compare` (0 misses) passed on release6's views. Release 1.3
is commit 734e953 (tag v1.3, run release5, revision 2 as an ECO on release 1.1), release 1.2
commit d81ba6d, release 1.1 commit 3a13774 and release 1.0 commit 36db37d.

The table's figures are those of run dev7, whose layout release6 reproduced byte for byte, unless
a row names another run; runs/runs.csv gives each run's commit. The layout picture is generated
by scripts/layout_picture.py from dev7's final database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 273 tones x 12 hypotheses | at most 52,875 cycles | 52,804 cycles | dev7 |
| Bench runs bit-exact with the model | 12 of 12 | 12 of 12 (16 of 16 items); each revision 3 test fails on revision 2's RTL on its own fault | dev7, dev6 |
| Line and branch coverage | 90% each | 99.6%, 99.1% | dev7 |
| Mutants caught, default seed | 26 of 30 all, 14 of 20 control | 28 of 30, 18 of 20 (survivors 13, 18, 95, 108, the mutants drawn as 12, 18, 95 and 107 on release 1.1's RTL; each proved in parts to change no port on revision 3's RTL, with two single-task proofs undecided; runs/bench5.rst) | dev7, proofs4 |
| Mutants caught, seed 2 | 26 of 30 all, 14 of 20 control | 29 of 30, 18 of 20 | bench4 |
| Cells at synthesis, also the planned size (Mayenne-CQI specification, section 1.1) | at most 150,000 (1.5 times the limits' 100,000) | 84,247 (84,229 without buffers and ties) | dev7 |
| Die area (goal of the locked limits, the frozen outline) | at most 37,330 um2 | 37,324 um2 (242.946 x 153.630 um, 54.02% at the floorplan) | dev7 |
| Setup and hold at global route, with repair | 0 | +4.6 ps setup, +15.0 ps hold, no overflow | dev7 |
| Detailed-route markers | 0 | 0 after eight passes, GDS written | dev7 |
| Setup and hold in func and shift at SS, TT and FF, routed and extracted (sign-off) | 0 | met: setup +12.9 ps (SS), hold +4.0 ps (FF) | dev7 |
| Equivalence of the final netlist with synthesis | every register | pass, 12,759 registers | dev7 |
| RTL against the final netlist (rtl check) | every register proved | pass, 13,083 registers | dev7 |
| LVS (metal and vias traced to the cells' pins) | pass | pass | dev7 |
| DRC (kit deck), routing opens and shorts | clean | pass; 0 opens, 0 shorts | dev7 |
| Clock slew at TT | 60 ps | 38.6 ps | dev7 |
| Port-register skew, each clock, every corner | 44.45 ps (clk) about the mean of all registers | 19.1 ps SS, 20.1 ps TT, 20.8 ps FF (`clk`); `ctl_clk` 5.0 ps | dev7 |
| Electrical: slew, capacitance, fanout, port buffers | pass | pass, 13 of 13 | dev7 |
| Power on the workload's busy window, TT | reported | 67.68 mW (SRAMs as their stated figures: estimate) | dev7 |
| Static IR drop per rail | 3% | 0.96% VDD, 1.37% VSS (feed points at the assumed M8 pitch) | dev7 |
| Idle power over full load, TT | at most 14% | 4.67% | dev7 (make signoff) |
| Vt mix | RVT at least 35%, SLVT at most 25% | 41.73% RVT, 0.89% SLVT | dev7 (make signoff) |
| Scan shift through every chain, final netlist | pass | pass, 16 chains | dev7 (make signoff) |
| Four-state reset check (RTL) | no unknown control output | pass, 140 samples | dev7 (make signoff) |
| Unit clocks stopped while idle (gate-idle check, RTL) | 0 idle edges on each of six unit clocks | pass | dev7 (make signoff) |
| Signal pins at the stated place (floorplan check against the pin table) | every pin | pass, 296 pins, against release 1.3's pin table, which `make pin-table` reproduces byte for byte; fails on a copy with two pins swapped | dev7, pins1 |
| Liberty models against the block's STA, every signal port, func and shift, SS and FF | no arc optimistic by over 2 ps | none optimistic in func and shift at SS and FF (580 arcs each); fails on a copy with one arc edited | dev7, views2 |
| Abstract LEF against the GDS and the port map: outline, supply pins, every signal pin's edge and layer, scan pairs within 4 um of their strip centre | every pin | pass, 0 misses (296 signal ports); the floorplan stops on a pair over 4 um | dev7 |
| Hand-off SDC against the committed constraints, every port and path group, func and shift, SS and FF | within 2 ps | pass, 0 misses, with one file for each mode and corner (dev6's one file for each mode: 849 misses at SS) | dev7 |
| SRAM clock lead over the driving registers, FF (design review, finding 5) | about 60 ps | 58.8 to 91.4 ps (`u_ch0` 58.8 ps, its inputs' hold +25.6 ps with 35 buffers) | dev7 |
Figures that rest on the SRAM macros use their typical-only Liberty and are estimates.

## Open

- The margins of dev7's layout, which release 1.4 is, are thin where the vt stage finished the
  work: hold is +4.0 ps at FF on `s_tag[1]` to `u_sinr.entry_tag[0][1]`, a path launched 118.5 ps
  before its capture, which the eco stage left at -0.2 ps with every data cell in RVT and the vt
  stage mended by moving the launch's clock leaf buffer to RVT (runs/dev7.rst). The repair stage
  read -101.0 ps of setup on placement parasitics (`rst` to the ingress gate enable, through three
  hold buffers), which global-route repair closed.
- Pin spans from the data flow (channel bits level with the ring memories' write-data pins, report
  bits beside the quantizer) missed setup at global route in three attempts, best -44.7 ps (runs
  pins1 to pins3, runs/pins1.rst). Release 1.1 fixes the order at 1.0's spans. The misses came from
  the port-register taps of the tree and repair stages and the hold buffers that followed, so a
  data-flow span needs those stages to treat clock-gate enable registers and the report
  registers together first.
- Mutant survivors 12, 18, 95 and 107 of release 1.1's RTL (drawn as 13, 18, 95 and 108 on
  revision 3's RTL) remain survivors of the sign-off mutant check at the
  default seed, whose own proof gives up after about a minute; none can be reached by the
  sign-off bench, which may not look inside the block. `make proofs` now proves in parts that
  none of them changes a port (runs/bench5.rst, runs proofs1 to proofs3, every passing task with
  a failing wrong twin): for 95 and 107 the ring, both Gram formers and both factor loops and
  stores joined as in the engine, every net to the rest of the block equal in every cycle
  (1642 s), with a check that no such net is left out; for 18 the off-diagonal clamp within the
  rank under the diagonals' bound, with the bound proved from the lane's rows, compressors and
  sums and the integer lemma; for 12 the whole-block quiet condition behind the closed mapper
  gate, by 83 helpers in five groups. The joins between tasks are arguments, every model starts
  with a reset, and the quiet proofs cover the functional mode only. The single-task proofs
  `clamp_off_diagonal` and `quiet_gate` stay undecided at 1800 s, so `make proofs` exits 1. On
  revision 3's RTL (run proofs4) every task gave the same outcome as on release 1.1's: 21 proofs
  and the port check pass, 20 wrong twins fail, and the same two are undecided.
- The early Liberty files give the input pins their pin capacitance alone, the late ones pin and
  wire, so a chip's clock and input paths read up to 39.5 ps pessimistic (release3). The models
  hold no power data.
- Buffer ECO on the routed database: flow/eco_edits.tcl applies a list of buffer and resize edits
  and reroutes only the changed nets, with the same routing procedures as the revision 2 ECO
  (flow/eco_route.tcl). On release3's final database five listed buffers raised their
  endpoints' hold by 11 to 19 ps with 0 markers (eco10). Its output has no sign-off
  configuration of its own; the revision 2 ECO's configuration is the model for one.
- The repair stage's 15 ps hold margin accounts for 1,778 of the final database's 5,853 hold
  buffers against the specification's 8 ps, and the repair stage times the scan ports with the
  func budgets (runs/hold1.rst, integration notes). Dev6's repair stage put in 5,979.
- The sign-off command's shift reports hold five paths a path group, so the 20-path list at FF
  in runs/shift1.rst comes from the hand-off and committed constraints in the block's own STA.
- A compute reset still ends a pass whose report has begun, and discards a frame that the
  ingress has not yet judged without FRAME_ERR or TAG_ERR (interface specification, section 5).
  The testbench's FRAME_ERR check at a compute reset tries one clock phase for each distance, and
  the unit bench's acknowledge monitor reads the port's internal `start_pending`. The unit bench
  (`make control-unit`) is outside CI.
- Synthesis: yosys-abc stops with status 134 on the top module, in its own `&verify` after the
  mapping was written, on the box logic that Yosys hands it (runs/abc1.rst). The netlist is ABC's
  complete result, and setting `abc9.verify` to 0 gives a byte-identical netlist; the flow keeps
  the stock setting. ABC's 17,240 "arrival times of the box are not up to date" messages in the
  `&if -g` steps were not followed up.
- `test_mode` is read by no cell; it is listed under [[allow]] with its reason.

## Revision 3

Revision 3 changes the RTL for the first time since the freeze, each change from a failing case
and each with a testbench test that fails on revision 2's RTL and passes on revision 3's:

- an ABORT that arrives once the quantizer has started is ignored, so a report that was begun is
  sent whole, gives DONE and takes its sequence number (`test=report_abort`);
- `reg_ack` and `rpt_valid` are their registers masked by their domain's reset, as `ch_tready`
  was, so no port completes a transfer inside a reset (`test=reset_handshake`);
- while STATUS.START_PENDING reads 1, a write to a captured register or a START is acknowledged at
  once and ignored, so the ABORT that ends a pass which cannot end by itself can always be
  presented (`test=held_start`);
- the spatial differential is CQI1 less CQI2, as TS 36.213, section 7.2, defines it
  (`test=spatial_sign`, and every case report regenerated from the model);
- events made just before a compute reset cross to STATUS, ABORTED is decided from the pass's own
  state, and the counts handed to the control side are held copies that no reset clears
  (`test=reset_after_pass`).

The revision 2 patch is applied to the sources, so rtl/, tb/, model/ and tests/ now hold revision
3 and the base flow builds it. The vt stage extracts as sign-off does (no `-lef_res`). CI and
`make signoff` no longer build the revision 2 ECO, whose scripts run at 734e953. The floorplan
keeps the frozen outline, and with it release 1.3's pins. The port taps of the tree and repair
stages aim at the mean clock arrival of all of a clock's registers, as sign-off takes it, and the
hand-off SDC is written for each mode and corner. The layout of run dev7 passes every check
(runs/dev7.rst).

## Release 1.4

Release 1.4 is commit 7a1536a, run release6 (runs/release6.rst): revision 3 with the flow and
constraints of run dev7, rebuilt from a clean checkout at one commit. Against release 1.3 it
brings revision 3's RTL (section Revision 3), a layout built from synthesis on the same outline
and pins, and the hand-off SDC written for each mode and corner. Release6 took 3 h 53 min to GDS
at eight threads, then the `--release` run (37 min) beside `make handoff` (60 min at four
threads) and the project checks, then the view checks.

## Release 1.3

Release 1.3 is commit 734e953, run release5 (runs/release5.rst). It corrects the hand-off shift
constraints and changes no RTL, flow stage or database of releases 1.1 and 1.2: the final DEF and
netlist of both configurations are byte-identical to the rebuild of release 1.2 (run dev5). It
brings:

- the diagnosis of the shift-mode hold at the hand-off (runs/shift1.rst). Release 1.2's shift SDC
  was written with SE held at 1, where OpenSTA passes no rising edge through a clock gate, so the
  sign-off helper's mean counted only the 125 ungated registers and the `clk` port budgets referred
  to `pass_busy`, 39 ps after the mean of all 12,175 at FF. Its four `scan_out` hold misses, down
  to -7.2 ps at `scan_out[3]`, were artefacts of that reference, not misses of the circuit; the
  sign-off command times the gated registers in shift mode itself. No timing ECO was needed, so
  there is no `cqi_engine_eco2` configuration, and signoff/cqi_engine_eco2.limits.toml, which the
  locked limits hold for such an ECO, is not used;
- flow/handoff_sdc.tcl and scripts/compare_sdc.tcl with the clock gates' SE declared don't-care
  before the committed shift constraints are read. On release5's views the shift-mode hold by path
  group equals sign-off's: `clk` +2.75 ps at FF and +12.67 ps at SS, `ctl_clk` +14.75 and +39.59 ps;
  `make sdc-compare` passes with 0 misses and fails on release 1.2's shift SDC with 851;
- scripts/eco_source.sh, which makes the patched copy once for each content and never deletes it
  under a reader, so ECO targets can run side by side (`make eco1-bench` and `make
  eco1-reset-check` side by side both passed, runs/shift1.rst);
- the hold-buffer record (runs/hold1.rst): 5,593 repair and 260 global-route hold buffers, by
  endpoint kind, and the rise over release 1.0 traced to the clock tree of this placement;
- the cause of the ECO's 2.7 ps hold loss, coupling of its rerouted nets to the register tree's
  root net (runs/release5.rst, scripts/spef_coupling.py).

Release5 ran in 4 h 20 min: the base to GDS in 2 h 7 min at eight threads beside the ECO's
synthesis, the ECO in 28 min alone (33.1 GB peak), `make signoff` in 69 min beside `make handoff`
(35 min at four threads), then the view checks and the two `--release` runs.

## Release 1.2

Release 1.2 is revision 2 of the block: a setup with SIGMA2 = 0 is refused with SETUP_ERR and no
report, and ID reads 32'h4351_4902. It was made by the procedure of the specification for a
change asked for as an ECO. rtl/, tb/, model/, tests/ and the flow of release 1.1 are unchanged,
so `make` still rebuilds release 1.1's database, and eco/revision2.patch holds the change, which
make applies to a copy. The patched RTL is synthesized with the base's settings, and
flow/eco_logic.tcl puts the fan-in cones of the three changed registers onto a copy of release
1.1's final database: 114 old cells swept, 225 new cells (217 cone cells, 8 fanout buffers)
placed with every start cell locked, 462 changed nets rerouted, and 126 neighbours rewired by the
router, with 0 markers (runs/eco11.rst). The base holds no spare cells, so this is an all-layer
ECO; the integration notes, section 12, say what a metal-only change would need.
signoff/cqi_engine_eco1.toml includes the ECO's locked limits, shares the base's modes, budgets
and exceptions (signoff/cqi_engine.common.toml), and adds the frozen table and the ECO's
ceilings. The hand-off views come from the ECO's database, and the LEF equals release 1.1's.
runs/release4.rst gives the run beside release3.

## Release 1.1

Release 1.1 is commit 3a13774, run release3 (runs/release3.rst): every stage rebuilt from a clean
checkout, SIGNOFF PASS in the full and the `--release` runs, every project check passing, views
from `make handoff`, and `make handoff-check` passing (Liberty and LEF). Against 1.0 it brings:

- a fixed place for every signal pin by rule (flow/floorplan.tcl), the pin table of the
  integration notes (doc/pin_table.rst, `make pin-table`), and the floorplan check holding every
  pin to that table, seen to fail on a copy with two pins swapped (runs/pins1.rst); each scan pair
  within the specification's 4 um of its strip centre, which the floorplan stage enforces;
- early and late Liberty models of each mode at SS and FF with the sign-off derates inside, and a
  trial of every arc of every signal port against the block's STA that fails on an optimistic arc
  (runs/views2.rst);
- shift-mode constraints in the hand-off that time the gated registers and the report outputs;
- extraction as sign-off extracts it in the eco, vt, eco-edits and hand-off stages (runs/views1.rst
  corrected);
- a global-route hold pass that keeps setup, and setup rounds in the eco stage (idle in release3);
- the gate-idle check and proofs for parts of the four surviving mutants (runs/bench4.rst).

Setup rose to +23.9 ps and port-register skew fell to 23.8 ps; hold is +5.4 ps (1.0: +7.2 ps)
and IR drop 1.25% (1.0: 1.11%), both within their limits. runs/release3.rst gives release1,
release2 and release3 side by side. Release2 (commit 7aa9b5f) passed sign-off but missed the LEF
check on chain 7's scan pair, which release3 moved (runs/release2.rst).

## Release 1.0

Release 1.0 is commit 36db37d, run release1: every stage rebuilt from a clean checkout, SIGNOFF PASS
in the full and the `--release` runs, every project check passing, views from `make handoff` and
tried by `make handoff-check` (runs/views1.rst). Its pin order was the pin placer's, its Liberty
models carried no derate and gave optimistic earliest clock-to-output arcs, and its hand-off SPEF
was extracted with the technology LEF's via resistance; release 1.1 corrects all three.

## RTL freeze

The RTL was frozen at commit bf290e0. The clock-tree,
scan, routing and sign-off runs since then (cts1, cts2, route0 to route7, eco1, eco2, vt2,
signoff1 to signoff9, rtl1, rtl2) asked for no RTL change: their misses were set by the flow (scan-port
constraints, chain order and ends, a shared tie net, port-register placement in the tree, the
synthesis's flop names, the order in which the flow read its constraints) or by the sign-off
configuration. The one report line about the RTL, structure's unread `test_mode`,
is answered in the configuration: the mode table holds the port for the chip's test
controller, and the block's scan muxes and clock-gate test enables take `scan_en`. The frozen
outline is 242.946 x 153.630 um (core 238.626 x 149.310 um at 54%, inside a 2.16 um margin;
route7), and the locked die-area goal holds it. Revision 2 (joined to rtl/ at commit 3bdd046,
first made as an ECO) and revision 3 (commit eb7dd20) changed the RTL since, each from a failing
case.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact reference model and the table generator |
| tb/ | Top-level self-checking testbench |
| tests/ | Case generator, unit benches, model test, reset and gate-idle checks, local proofs of mutant survivors, floorplan-check trial |
| constraints/ | SDC for the `func` and `shift` modes |
| eco/ | The revision 2 ECO as a patch on release 1.1's sources, its changed registers and design descriptions (run at 734e953) |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | Own checks: floorplan and pin table, scan shift, idle ratio, Vt mix, Liberty and LEF trials; layout picture |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus Verilog,
Python 3 with pytest, SymbiYosys with Yices and z3 for the proofs, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, two at a time, the model test (pytest), the four-state reset check (Icarus), `signoff
run --only lock,design,bench,coverage,mutants` on `signoff/cqi_engine.toml`, and the flow through
global placement with `signoff run --early` and the floorplan check. Thread counts are pinned by
`NUM_CORES` (default 4).

`make signoff` rebuilds every stage that is missing or whose inputs have changed, runs the
whole `signoff run` on `signoff/cqi_engine.toml` and then the project's own checks (four-state
reset, gate idle, floorplan and pin table, scan shift through every chain, idle ratio, Vt mix).
The stages, each saving its database in build/cqi_engine (or `BUILD_DIR`), are synth,
floorplan, pdn, scan-swap, gplace, place, cts, scan (chains stitched on the built tree, each
starting and ending on a flop near the mean clock arrival, behind an input buffer on scan_in),
repair, groute, route, eco (hold, then any setup miss, by Vt swaps on parasitics extracted as
sign-off extracts them), vt (LVT to RVT by setup slack; port taps to RVT where their
registers lie early against the mean of all registers, and the clock path of a late port
register to SLVT; the clock leaf of a register whose paths still miss hold one flavour slower)
and final (the routed database with the
vt stage's masters, DEF, netlist and GDS). `make handoff` writes the integration views from the
final database (GDS, LEF, netlist, SPEF, stand-alone SDC of each mode at SS and FF, and early
and late Liberty models of each mode at SS and FF), and `make handoff-check` tries every Liberty arc
against the block's own STA on the sign-off run's parasitics and the LEF against the GDS. `make
sdc-compare` compares each hand-off SDC with the committed constraints, port by port and path
group by path group, and `make sram-lead` reports the SRAM clock lead. `make eco-edits` applies
a list of buffer and resize edits to a routed database (flow/eco_edits.tcl).

The revision 2 ECO (eco/revision2.patch, scripts/eco_source.sh, scripts/eco_cone.py,
flow/eco_logic.tcl, signoff/cqi_engine_eco1.toml and its removed-cell list) is kept in the tree
outside the build and CI. Its make targets (`eco1`, `signoff-eco1` and the `eco1-*` checks) run
at commit 734e953, on that commit's release 1.1 database.

`make pin-table` writes the pin table of the integration
notes from the floorplan. `make proofs` runs the proofs behind the mutant survivors
(tests/formal/run_proofs.sh, `NUM_CORES` jobs, `PROOF_ONLY` for a subset; its three longest
tasks take about 30 min each). `SIGNOFF_ARGS`
passes options to the sign-off command, such as `--record` after a change that moves the
recorded figures (signoff9). A stage reruns
only when the content of its inputs changes. The project checks are make targets that depend on
the final stage, so a stage input changed while `make signoff` runs makes them rebuild that
stage and all after it (signoff5).
