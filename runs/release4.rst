=====================================================================
release4: release 1.2, revision 2 as an ECO on release 1.1
=====================================================================

Release4 rebuilt release 1.1's database from a clean checkout and put revision 2 onto it as a
functional ECO (runs/eco11.rst), then judged both with their sign-off configurations and the
project's checks, and wrote and tried the hand-off views from the ECO's database.

1. Run
======

``git clone`` of the repository into a folder beside the locked limits, with build/ linked to an
empty folder. The base stages ran from commit 3a82722 (``make final NUM_CORES=8``, started
16:08). The checkout was then moved forward with ``git pull`` as the ECO flow landed, and each
later step ran at the commit named below. Every base stage reported "inputs unchanged" after
each pull, and release4's final DEF and netlist are byte-identical to release3's.

=================================== ======== ========= =============================================
Step                                Commit   Time      Note
=================================== ======== ========= =============================================
make final (base)                   3a82722  1 h 43    synthesis to GDS, every stage rebuilt
make eco1-cones                     81710bf  9 min     patched RTL synthesized, 217 cone cells
make signoff-base                   f04ff8f  33 min    SIGNOFF PASS, 28 passed, lock N/A (see 3)
make eco1                           4c2706b  26 min    ECO stage at 33.1 GB, then its final stage
make signoff-eco1 (--record)        4c2706b  35 min    SIGNOFF PASS, 29 passed; two own checks
                                                       failed (see 3)
make handoff-views (ECO build)      4c2706b  40 min    beside the sign-off run
signoff --release, base             4c2706b  27 min    SIGNOFF PASS, 29 passed
eco1-check-floorplan, idle-ratio    d81ba6d  8 min     pass after the fixes of 3
handoff-check, sdc-compare,         d81ba6d  12 min    pass
eco1-sram-lead
signoff --release, ECO              d81ba6d  36 min    SIGNOFF FAIL: coverage could not run (see 3)
signoff --release, ECO, again       d81ba6d  19 min    SIGNOFF PASS, 30 passed (lock, record)
CI from a clean clone (ci10)        d81ba6d  22.9 min  status 0, beside the first ECO release run
=================================== ======== ========= =============================================

2. Figures
==========

The table compares the base (release 1.1 as rebuilt) and the ECO in release4 with release3.

================================= ============== ============== ===============
Figure                            release3       release4 base  release4 ECO
================================= ============== ============== ===============
Setup, func SS                    +23.9 ps       +23.9 ps       +23.8 ps
Hold, FF                          +5.4 ps        +5.4 ps        +2.7 ps
Port-register skew, clk SS        23.8 ps        23.8 ps        27.7 ps
Clock slew, TT                    37.0 ps        37.0 ps        37.0 ps
IR drop, VDD                      1.25%          1.25%          1.25%
Power, busy window TT             67.22 mW       67.22 mW       67.22 mW
Cells at synthesis                83,967         83,967         83,954
Placed cells (sign-off's count)                  102,790        102,901
Bench, coverage                   16 of 16,      16 of 16,      16 of 16,
                                  99.6%, 99.1%   99.6%, 99.1%   99.6%, 99.1%
Mutants                           28/30, 18/20   28/30, 18/20   28/30, 18/20
Idle ratio, Vt mix (RVT, SLVT)    4.25%, 42.10%, 4.25%, 42.10%, 4.25%, 41.95%,
                                  0.86%          0.86%          0.85%
Frozen: added, removed, moved,                                  225, 114, 0, 0,
resized, nets rerouted                                          588
ECO stage                                                       26.2 min wall,
                                                                33.1 GB peak
================================= ============== ============== ===============

The worst hold path of the ECO is the base's (``u_factor.u_reciprocal.u_refine.sum_row[7]`` to
``u_pass.u_abort_rx.toggle_last`` SI), 2.7 ps shorter. The ECO's frozen check reports ports,
pins, pin order, outline, clock tree and placement unchanged, the placement item with the 114
swept cells listed as exceptions. Its goals passed: none moved, 225 added (at most 376), 114
removed (at most 257), 588 nets rerouted (at most 927).

The hand-off views::

    try_liberty: func SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: func FF: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift FF: PASS, 580 arcs within 2.0 ps or pessimistic
    LEF CHECK PASS: 0 misses
    SDC COMPARE PASS  (tolerance 2.0 ps; 0 misses)

``diff`` of the ECO's cqi_engine.lef against release3's printed nothing (2,471 lines, sha256 of
both equal), as the frozen pins require.

The SRAM clock lead at FF on the ECO's views (``make eco1-sram-lead``): 66.9 ps (u_mi) to
92.9 ps (u_fac0), with SRAM input hold +35.3 ps at worst (u_ch0).

3. Misses on the way
====================

- The base's sign-off run in ``make signoff-base`` reported lock as not applicable, because the
  checkout's parent held no lock folder at first. The folder was linked beside the checkout, and
  ``signoff run --only lock`` then gave 2 of 2; both ``--release`` runs judged lock (2 of 2).
- The ECO's floorplan check failed on 46 clock gates: it follows scan_en to its port through at
  most 32 buffers, written for the globally placed database, and the final database holds
  chains of up to 47. The walk now stops at 256, and the check passed (133 clock gates).
- The ECO's idle-ratio check built the base's bench, which expects ID 32'h4351_4901, so the
  workload failed on the first register read. The check now takes the bench from the patched
  copy (``--source``), and gave 4.25% (at most 14%).
- The first ``--release`` run of the ECO stopped in coverage with ``FileNotFoundError`` on
  build/cqi_engine_eco1/source/tb/cqi_engine_tb.sv: the idle-ratio rerun beside it remade the
  patched copy (``make eco1-source`` deletes and copies it) while coverage read it. Its other 29
  checks passed. The run was repeated with nothing else touching the copy.
- The ECO's own checks in ``make signoff-eco1`` ran in one pass with the fixes made afterwards,
  so ``make signoff`` itself was not run end to end at one commit; its two parts were.

Not run in release4: ``make proofs`` (its survivors' proofs are of release 1.1's RTL), and the
Liberty and LEF checks' trials on deliberately bad copies, which earlier runs made.
