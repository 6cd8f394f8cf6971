=====================================================================
release5: release 1.3, the hand-off shift constraints corrected
=====================================================================

Release5 rebuilt release 1.1's database and the revision 2 ECO on it from a clean checkout at one
commit, judged both with their sign-off configurations and the project's checks, and wrote and
tried the hand-off views from the ECO's database with the shift constraints of release 1.3
(runs/shift1.rst). No timing ECO was built, so the configurations are the base and revision 2.

1. Run
======

``git clone`` of the repository at commit 734e953 into a folder beside the locked limits, with
build/ linked to an empty folder. The checkout was not moved during the run, and every step ran
at 734e953. ``rsync -rlnci --exclude pending`` of the locked limits against the checkout listed
no difference before the start.

=================================== ========= ===============================================
Step                                Time      Note
=================================== ========= ===============================================
make final NUM_CORES=8              2 h 7 min synthesis to GDS, every stage built
make eco1-synth NUM_CORES=8         8 min     beside make final
make eco1 NUM_CORES=8               28 min    alone: cones, ECO stage (25.8 min) and its
                                              final stage; 33.1 GB peak resident memory
make signoff NUM_CORES=8            69 min    base SIGNOFF PASS 29, ECO SIGNOFF PASS 30,
                                              every own check passed on both; status 0
make handoff NUM_CORES=4            35 min    beside make signoff
signoff --release, base, -j 4       41 min    SIGNOFF PASS, 29 passed, lock 2 of 2, record
                                              20 of 20; beside make signoff's ECO part
make handoff-check NUM_CORES=4      6 min     pass
make sdc-compare NUM_CORES=4        7 min     SDC COMPARE PASS, 0 misses
make eco1-sram-lead NUM_CORES=4     7 min     report (section 4)
signoff --release, ECO, -j 8        23 min    SIGNOFF PASS, 30 passed, lock 2 of 2, frozen
                                              7 of 7, goals 6 of 6, record 20 of 20
=================================== ========= ===============================================

The two ``--release`` runs ended with::

    SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cqi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and their reports mark them as release runs with nothing left unrun. signoff/pending is empty.

The run took 4 h 20 min, from 02:48 to 07:08. The final DEF and netlist of the base and of the
ECO are byte-identical to those of run dev5 (sha256 7c02c5c5... and 1b38098b... for the base,
4e68b9e6... and a7e12897... for the ECO), whose flow, RTL and patch were release 1.2's. The layout
picture written by scripts/layout_picture.py from release5's ECO database is byte-identical to
runs/layout.png.

2. Figures
==========

================================= ============== ============== ============== ==============
Figure                            release4 base  release4 ECO   release5 base  release5 ECO
================================= ============== ============== ============== ==============
Setup, func SS                    +23.9 ps       +23.8 ps       +23.9 ps       +23.8 ps
Hold, FF                          +5.4 ps        +2.7 ps        +5.4 ps        +2.7 ps
Port-register skew, clk SS        23.8 ps        27.7 ps        23.8 ps        27.7 ps
Clock slew, TT                    37.0 ps        37.0 ps        37.0 ps        37.0 ps
IR drop, VDD                      1.25%          1.25%          1.25%          1.25%
Power, busy window TT             67.22 mW       67.22 mW       67.22 mW       67.22 mW
Cells at synthesis                83,967         83,954         83,967         83,954
Placed cells (sign-off's count)   102,790        102,901        102,790        102,901
Bench, coverage                   16 of 16,      16 of 16,      16 of 16,      16 of 16,
                                  99.6%, 99.1%   99.6%, 99.1%   99.6%, 99.1%   99.6%, 99.1%
Mutants                           28/30, 18/20   28/30, 18/20   28/30, 18/20   28/30, 18/20
Idle ratio                        4.25%          4.25%          4.25%          4.25%
Vt mix (RVT, SLVT)                42.10%, 0.86%  41.95%, 0.85%  42.10%, 0.86%  41.95%, 0.85%
Frozen: added, removed, moved,                   225, 114, 0,                  225, 114, 0,
resized, nets rerouted                           0, 588                        0, 588
ECO stage                                        26.2 min,                     25.8 min,
                                                 33.1 GB peak                  33.1 GB peak
================================= ============== ============== ============== ==============

The ECO's goals passed in both sign-off runs: none moved, 225 added (at most 376), 114 removed (at
most 257), 588 nets rerouted (at most 927). Its frozen check passed 7 of 7 (ports, pins, pin order,
outline, clock tree and placement, the placement item with the 114 swept cells as exceptions).
The ECO stage's peak is the resident memory of the whole ``make eco1`` (``/usr/bin/time -v``:
33,146,816 kB); the detailed router reported 32.4 GB of its own.

3. Shift-mode hold by path group
================================

Worst hold slack by path group in the shift mode, from the sign-off command's own reports
(timing/shift/CORNER/hold.rpt of ``make signoff``) and from the block's STA under the handed-off
shift SDC on the ECO sign-off run's parasitics (``make sdc-compare``, hand-off column). The
release4 hand-off column is its views' shift SDC, written before the correction, as measured on the
same database in runs/shift1.rst.

============ ======= ============== ============== ============== ============== ==============
Path group   Corner  release4       release4 ECO   release5 base  release5 ECO   release5 ECO
                     ECO, sign-off  hand-off SDC   sign-off       sign-off       hand-off SDC
============ ======= ============== ============== ============== ============== ==============
clk          FF      +2.7           -7.215         +5.4           +2.7           +2.75
ctl_clk      FF      +14.8          +14.754        +14.7          +14.8          +14.75
clk          SS      +12.7          +12.666        +14.6          +12.7          +12.67
ctl_clk      SS      +39.6          +39.591        +39.7          +39.6          +39.59
============ ======= ============== ============== ============== ============== ==============

Times are in ps. The hand-off SDC's figures equal sign-off's in every group. ``make sdc-compare``
printed no setup or hold miss in either mode at SS or FF under the hand-off SDCs::

    shift  SS     clk               3687.58    3687.51      12.67      12.67
    shift  SS     ctl_clk           3713.89    3713.69      39.59      39.59
    shift  FF     clk               3831.90    3831.44       2.75       2.75
    shift  FF     ctl_clk           3807.29    3807.23      14.75      14.75
    tolerance 2.0 ps; 0 misses, listed in build/cqi_engine_eco1/sdc_compare/misses.txt
    SDC COMPARE PASS

In func mode the same listing gives setup +23.82 ps at SS and hold +2.75 ps at FF in ``clk``.

4. Hand-off views
=================

``make handoff`` wrote the views from the ECO's final database. Each Liberty model was written in
an openroad session of its own, one mode and one corner (flow/timing_model.tcl), so the fast
model carries no slow delay. ``make handoff-check``::

    try_liberty: func SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: func FF: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift FF: PASS, 580 arcs within 2.0 ps or pessimistic
    LEF CHECK PASS: 0 misses

with ``rst_n`` and ``ctl_rst_n`` listed without an arc (bounded by set_max_delay). The LEF (2,471
lines) is byte-identical to the one that dev5 wrote from the same database with flow/handoff.tcl,
which is unchanged since release 1.2 (sha256 b4241891...).

The SRAM clock lead at FF (``make eco1-sram-lead``) is 66.9 ps (u_mi) to 92.9 ps (u_fac0), with SRAM
input hold +35.3 ps at worst (u_ch0), as in release4.

5. The ECO's hold at FF
=======================

The ECO's worst hold is the base's worst path, ``u_factor.u_reciprocal.u_refine.sum_row[7]`` to
``u_pass.u_abort_rx.toggle_last`` SI, 2.7 ps shorter (+5.4 to +2.7 ps). The two sign-off reports
of the path differ in the capture clock: it arrives at 0.3354 ns in the ECO against 0.3325 ns in
the base (+2.9 ps), while the launch clock arrives 0.4 ps and the data 0.3 ps later. On the
capture clock's path, ``clknet_0_clk_regs``, the root net of the ``clk_regs`` tree, loads
``clkbuf_0_clk_regs`` with 15.44 fF against 13.56 fF, and ``clkbuf_1_1_0_clk_regs`` below it
takes 24.2 ps against 22.0 ps.

The clock nets' wires are unchanged (their DEF routing is identical in both final databases), so
the change is coupling. scripts/spef_coupling.py on the two sign-off runs' FF parasitics::

    net clknet_0_clk_regs
    total capacitance 10.171 fF -> 12.057 fF (+1.886)
    coupling 2.679 fF -> 5.552 fF (+2.873), 58 -> 49 nets
      _006411_                                            0.000    2.651   +2.651
      net17529                                            0.000    0.233   +0.233

``_006411_`` is ``sigma2[5]`` QN, which revision 2 gives a new load, the SIGMA2 = 0 detector
(``rev2_cell_183``), so it is one of the 462 changed nets that the ECO reroutes
(reports/rerouted_nets.txt of the ECO's build), and its new route runs beside the root net of the
register tree. ``net17529`` is another. The leaf net
``clknet_4_12__leaf_clk_regs`` gains 0.6 fF the same way from ``rev2_net_62`` and other rerouted
nets. The loss is therefore the ECO's own routing beside the clock tree, not the 126 rewired
neighbours. A later ECO could route its changed nets with a spacing rule to the clock nets.

6. Not run
==========

``make proofs`` (its survivors' proofs are of release 1.1's RTL, unchanged), ``make ci`` at this
commit in this run (the landing check's CI passed at 734e953 in 21.2 min), and the Liberty, LEF and
SDC checks' trials on deliberately bad copies, which earlier runs made (views2, pins1, shift1).
