===================================================================
release3: release 1.1 rebuilt with chain 7's scan pair moved
===================================================================

Release2 passed sign-off, but the hand-off LEF check found ``scan_in[7]`` and ``scan_out[7]``
7.99 and 7.80 um from the centre of chain 7's strip, where the Mayenne-CQI specification
(section 7, Floorplan) allows 4 um. The rule of flow/floorplan.tcl put the pair of a strip whose
centre falls in the north pin group 2 um west of the group. It now puts the pair on the side of
the group nearer the strip's centre, one free slot from the group's end pin, and stops with an
error when any pair would stand more than 4 um from its centre. On the old west-side choice that
error was seen once::

    Error: floorplan.tcl, 276 scan pair 7 at 115.212 um, more than 4.0 um from its strip centre 121.473 um

The pin table (``make pin-table``) changed in two rows, shown below.

=============== ====== ===== ================ ================
Pin             Edge   Layer release2 (um)    release3 (um)
=============== ====== ===== ================ ================
``scan_in[7]``  north  M5    113.484          124.140
``scan_out[7]`` north  M5    113.676          124.332
=============== ====== ===== ================ ================

The move changes the floorplan, so every stage was built again. ``git clone`` of commit 3a13774
into /work/rel3, beside the locked limits, with build/ linked to an empty folder, then ``make
signoff NUM_CORES=10`` (started 03:41). No commit was pulled into the checkout during the run.

=========== ======= ===================================================================
Stage       Ended   Note
=========== ======= ===================================================================
synthesis   03:50   83,967 cells by sign-off's count, as release2
to place    04:05   296 pins placed by the rule of flow/floorplan.tcl
tree, scan  04:09
repair      04:18   setup -47.9 ps, hold +14.1 ps, 5,593 hold buffers, none on an SRAM input
groute      04:32   setup +1.3 ps, hold +14.8 ps, 260 hold buffers, no overflow
route       05:20   0 markers, 0 antenna violations
eco         05:24   extracted as sign-off extracts: setup +23.9 ps, hold -1.4 ps before;
                    19 cells to RVT, hold +5.6 ps; setup rounds left nothing to mend
vt, final   05:36   RVT 42.10%; port registers 23.2 ps early and 21.9 ps late at worst
sign-off    05:55   the sign-off command
own checks  06:07   reset, gate idle, floorplan, scan shift, idle ratio, Vt mix
=========== ======= ===================================================================

The sign-off command::

    PASS  lock, size, structure, placement, grid, design (14 of 14), bench (16 of 16), equiv
          (6 of 6), crossings (9 of 9), coverage, lvs (7 of 7), macros (11 of 11), gatesim
          (24 of 24), rtl (6 of 6), electrical (13 of 13), parasitics, slack (36 of 36), corners
          (11 of 11), power, drc, mutants, ir, routing (6 of 6), clocks (16 of 16), constrained
          (19 of 19), exceptions, sdc (21 of 21), goals (2 of 2), record (20 of 20)
    SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    pass setup/func/SS 0.023933 ns (at least 0), u_factor.phase[1]$_SDFF_PP0_/QN to
         u_factor.u_trail.products[2].u_product.sum_row[17]$_DFF_P_/D
    pass hold/func/FF 0.00541 ns (at least 0), u_factor.u_reciprocal.u_refine.sum_row[7]$_DFF_P_/QN
         to u_pass.u_abort_rx.toggle_last$_DFF_P_/SI
    pass port_skew/func/SS/clk 0.023846 ns (at most 0.04445), flush$_SDFF_PP0_/CLK at 0.5145,
         mean 0.4906; 0 of 369 port registers over
    pass drop/VDD 1.2527 % (at most 3), 8.77 mV at u_ch_buffer.u_ch2.u_macro__clock_tap

The project's checks, run by the same make signoff: RESET CHECK PASS (140 samples), GATE IDLE
PASS, check_floorplan pass (296 signal pins held to the pin table), scan shift check PASS, IDLE
RATIO PASS 4.25%, VT MIX PASS 42.10% RVT and 0.86% SLVT. make signoff ended with status 0 after
146 min.

The figures beside release1's and release2's are given below.

========================================== ============ ============ ============
Figure                                     release1     release2     release3
========================================== ============ ============ ============
Setup, func SS (ps)                        +10.1        +25.1        +23.9
Hold, FF (ps)                              +7.2         +5.6         +5.4
Port-register skew, SS (ps, limit 44.45)   39.0         25.3         23.8
Clock slew, TT (ps, limit 60)              45.6         44.1         37.0
IR drop, VDD and VSS (limit 3%)            1.11%, 1.00% 0.86%, 0.96% 1.25%, 1.17%
Power, busy window TT (mW)                 67.23        67.13        67.22
Idle ratio (limit 14%)                     4.18%        4.16%        4.25%
RVT and SLVT shares                        41.70%,      41.40%,      42.10%,
                                           0.71%        0.77%        0.86%
Placed standard cells                      101,488      101,792      102,790
Cell area (um2)                            14,154       14,174       14,246
Utilization                                61.8%        61.9%        62.1%
Die (um2, goal at most 37,330)             37,324       37,324       37,324
Mutants, default seed (all, control)       28/30, 18/20 28/30, 18/20 28/30, 18/20
========================================== ============ ============ ============

The repair stage added 1,061 more hold buffers than release2's (5,593 against 4,532), and global
route's hold pass 260 against 172. The placement differs throughout after the move, and why it
needs more hold buffers was not analysed. Every figure of the table stays within its limit. The worst IR drop moved to the clock tap of a channel
macro (8.77 mV, 1.25%).

Then, in the same checkout: ``make handoff NUM_CORES=5`` (06:08 to 06:37, status 0) beside
``signoff run signoff/cqi_engine.toml --release -j 8`` (06:07 to 06:27), and after both ``make
handoff-check NUM_CORES=8`` (4 min).

``signoff run --release``: SIGNOFF PASS cqi_engine, 29 passed (lock 2 of 2, goals 2 of 2, record
20 of 20) with signoff/pending empty, status 0.

``make handoff-check`` ended with status 0. Its lines are given below.

::

    try_liberty: func SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: func FF: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift FF: PASS, 580 arcs within 2.0 ps or pessimistic
    signal ports in the netlist: 296; LEF pins: 298
    LEF CHECK PASS: 0 misses

The models are pessimistic by at most 39.5 ps at SS and 16.8 ps at FF (release2: 39.7 and
15.2), and optimistic by at most 0.0 ps in every mode and corner. The two ``NO ARC`` lines of each
trial are the asynchronous resets, which are bounded by ``set_max_delay`` inside the block and
listed in the Makefile.

With this run release 1.1 is complete: every stage rebuilt from commit 3a13774, the sign-off
command passed in the full and the ``--release`` runs, every project check passed, and the
hand-off views passed their trials. runs/layout.png is drawn from this run's final database.

Not checked in this run: the stand-alone SDC against the committed constraints (views1 did so for
1.0), and the SRAM clock lead of the design review's finding 5 (lead1 measured it on route7's
views).
