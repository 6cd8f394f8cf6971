===================================================================
release2: release 1.1 rebuilt from a clean checkout beside the lock
===================================================================

``git clone`` of commit 889d936 into /work/rel2, beside the locked limits, with build/ linked to
an empty folder, then ``make signoff NUM_CORES=10`` (started 00:24). Two commits that change one
stage script each were pulled into that checkout while the run went on, each before its stage
began: dea9f9d (flow/groute.tcl, the hold pass keeps setup) during the scan stage, and 7aa9b5f
(flow/eco.tcl, the setup rounds) during detailed route. No stage that had run reads either file,
and when make signoff's project checks asked for the final stage again, every stage from synthesis
to final was kept on the hashes of 7aa9b5f's files. The build is therefore that of 7aa9b5f. Its
global route repeats pins5 to the tenth of a picosecond, as its repair stage repeats pins4.

=========== ======= ===================================================================
Stage       Ended   Note
=========== ======= ===================================================================
synthesis   00:32   83,967 cells by sign-off's count, as release1
to place    00:41   pins placed by the rule of flow/floorplan.tcl (296 pins)
tree, scan  00:45
repair      00:51   setup -51.6 ps, hold +11.9 ps, 4,532 hold buffers, none on an SRAM input
groute      01:02   setup -0.3 ps, hold +15.0 ps, no overflow (as pins5)
route       01:47   0 markers
eco         01:51   extracted as sign-off extracts: setup +25.2 ps, hold -9.3 ps before;
                    34 cells to RVT, hold +5.1 ps; setup rounds left nothing to mend
vt, final   02:02   RVT 41.40%; port registers 23.4 ps early and 24.3 ps late at worst
sign-off    02:20   the sign-off command
own checks  02:27   reset, gate idle, floorplan, scan shift, idle ratio, Vt mix
=========== ======= ===================================================================

The sign-off command::

    PASS  lock, size, structure, placement, grid, design (14 of 14), bench (16 of 16), equiv
          (6 of 6), crossings (9 of 9), coverage, lvs (7 of 7), macros (11 of 11), gatesim
          (24 of 24), rtl (6 of 6), electrical (13 of 13), parasitics, slack (36 of 36), corners
          (11 of 11), power, drc, mutants, ir, routing (6 of 6), clocks (16 of 16), constrained
          (19 of 19), exceptions, sdc (21 of 21), goals (2 of 2), record (20 of 20)
    SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    pass setup/func/SS 0.025105 ns (at least 0), u_factor.phase[1]$_SDFF_PP0_/QN to
         u_factor.u_trail.products[0].u_product.sum_row[12]$_DFF_P_/D
    pass hold/func/FF 0.005611 ns (at least 0), tag_err$_SDFF_PP0_/QN to
         u_pass.u_tag_err_tx.holdoff_count[0]$_SDFFE_PP0P_/D
    pass port_skew/func/SS/clk 0.025255 ns (at most 0.04445), flush$_SDFF_PP0_/CLK at 0.5147,
         mean 0.4895; 0 of 369 port registers over

The project's checks, run by the same make signoff: RESET CHECK PASS (140 samples), GATE IDLE
PASS, check_floorplan pass (296 signal pins held to the pin table), scan shift check PASS, IDLE
RATIO PASS 4.16%, VT MIX PASS 41.40% RVT and 0.77% SLVT. make signoff ended with status 0 after
123 min.

The figures beside release1's are given below.

========================================== ================ ================
Figure                                     release1         release2
========================================== ================ ================
Setup, func SS (ps)                        +10.1            +25.1
Hold, FF (ps)                              +7.2             +5.6
Port-register skew, SS (ps, limit 44.45)   39.0             25.3
Clock slew, TT (ps, limit 60)              45.6             44.1
IR drop, VDD and VSS (limit 3%)            1.11%, 1.00%     0.86%, 0.96%
Power, busy window TT (mW)                 67.23            67.13
Idle ratio (limit 14%)                     4.18%            4.16%
RVT and SLVT shares                        41.70%, 0.71%    41.40%, 0.77%
Placed standard cells                      101,488          101,792
Cell area (um2)                            14,154           14,174
Utilization                                61.8%            61.9%
Die (um2, goal at most 37,330)             37,324           37,324
Mutants, default seed (all, control)       28/30, 18/20     28/30, 18/20
========================================== ================ ================

Then, in the same checkout: ``make handoff NUM_CORES=5`` (beside the sign-off command's last
minutes; status 0 in 26 min, every stage kept), ``make handoff-check NUM_CORES=6`` and ``signoff run
signoff/cqi_engine.toml --release -j 8``.

``make handoff-check`` passed the Liberty trial of every mode and corner (580 arcs each, none
optimistic by more than 0.0 ps, pessimistic by at most 39.7 ps at SS and 15.2 ps at FF) and
failed the LEF check on ``scan_in[7]`` and ``scan_out[7]``, 7.989 and 7.797 um from their strip's
centre against the specification's 4 um. It ended with status 2 (runs/views2.rst).

``signoff run --release``: SIGNOFF PASS cqi_engine, 29 passed (lock 2 of 2, goals 2 of 2,
record 20 of 20) with signoff/pending empty, in 19 min, status 0.

Release 1.1 is therefore not complete: the pin pair of chain 7 must move within 4 um of its
strip's centre, which needs the floorplan and every later stage again. Release 1.0 remains the
signed-off release. Not checked in this run: the stand-alone SDC against the committed
constraints (views1 did so for 1.0), and the SRAM clock lead of the design review's finding 5
(lead1 measured it on route7's views).
