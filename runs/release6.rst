===============================================================
release6: release 1.4, revision 3 rebuilt from a clean checkout
===============================================================

Release6 rebuilt revision 3 from a clean checkout at one commit, from synthesis to GDS, judged
the layout with the sign-off command in a ``--release`` run and with the project's checks, and
wrote and tried the hand-off views. It changes no RTL, flow stage or constraint of run dev7
(runs/dev7.rst); its commit adds only documents to dev7's flow commit.

1. Run
======

``git clone`` of the repository at commit 7a1536a into a folder beside the locked limits, with
build/ linked to an empty folder. The checkout was not moved during the run, and every step ran
at 7a1536a. ``rsync -rlnci --exclude pending`` of the locked limits against the checkout listed
no difference before the sign-off run.

=================================== ========= ===============================================
Step                                Time      Note
=================================== ========= ===============================================
make final NUM_CORES=8              3 h 53 m  synthesis to GDS, every stage built; the
                                              detailed route took 1 h 53 min, peak 30,274
                                              MB as the router reports it
signoff run --release, -j 8         37 min    SIGNOFF PASS, 29 passed
make handoff NUM_CORES=4            60 min    beside the sign-off run
project checks, NUM_CORES=3         19 min    beside the sign-off run, each passed
make sram-lead NUM_CORES=4          11 min    report, section 4
make handoff-check NUM_CORES=4      8 min     Liberty 4 x 580 arcs and LEF, pass
make sdc-compare NUM_CORES=4        12 min    SDC COMPARE PASS, 0 misses; beside
                                              handoff-check
=================================== ========= ===============================================

The view checks and the SRAM lead read the parasitics of the ``--release`` run
(``SIGNOFF_OUT=build/signoff_release``). The run took 5 h 13 min, from 06:17 to 11:31.

2. Reproduction of dev7
=======================

Every database that the flow saves, from the floorplan to the final one, is byte-identical to
dev7's, and so are the final DEF (sha256 fd93b43b...) and netlist (0ec93af1...). The GDS files
differ from dev7's only in what the writer stamps; the detailed router's violation counts
pass by pass (18,973 after the first) and global route's figures (setup +4.6 ps, hold +15.0
ps, no overflow) are dev7's. The hand-off netlist, LEF (sha256 b4241891...), Liberty models and
SDC files are byte-identical to dev7's; the hand-off SPEF differs in its ``*DATE`` line alone.
Dev7's figures in the README therefore stand for release6's layout, and the sign-off run's
figures below equal them.

3. Sign-off
===========

The ``--release`` run ended with::

    SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock 2 of 2, record 20 of 20, goals 2 of 2, and its report marks it as a release run with
nothing unrun. Its main figures: setup +12.9 ps (func, SS), hold +4.0 ps (FF), die 37,324 um2,
cell area 14,305 um2, 84,247 cells at synthesis, power 67.68 mW, 52,952 timed endpoints. The
mutant survivors are 13, 18, 95 and 108, as in dev7.

The project checks passed: reset check (140 samples), gate idle, floorplan check (296 pins
against the pin table, utilization 54.02%), scan shift (16 chains), idle ratio 4.67% (at most
14%), Vt mix RVT 41.73% (at least 35%) and SLVT 0.89% (at most 25%).

4. Hand-off views
=================

``make handoff-check``::

    try_liberty: func SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: func FF: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift SS: PASS, 580 arcs within 2.0 ps or pessimistic
    try_liberty: shift FF: PASS, 580 arcs within 2.0 ps or pessimistic
    LEF CHECK PASS: 0 misses

with ``rst_n`` and ``ctl_rst_n`` listed without an arc (bounded by set_max_delay only).

``make sdc-compare``::

    Worst slack per path group with any path (ps)
    mode   corner group               setup   hand-off       hold   hand-off
    func   SS     clk                 12.94      12.94      20.92      20.92
    func   SS     ctl_clk            796.09     796.09      39.12      39.12
    func   FF     clk                207.59     207.59       4.00       4.00
    func   FF     ctl_clk           1411.98    1411.98      13.46      13.46
    shift  SS     clk               3671.86    3671.86      20.92      20.92
    shift  FF     clk               3829.83    3829.83       4.00       4.00
    tolerance 2.0 ps; 0 misses, listed in build/cqi_engine/sdc_compare/misses.txt
    SDC COMPARE PASS

(rows of the path-delay groups and of ``ctl_clk`` in shift mode left out here; each equals its
hand-off column).

The SRAM clock lead at FF (``make sram-lead``) is 58.8 ps (u_ch0) to 91.4 ps (u_ch2), with SRAM
input hold +25.6 ps at worst (u_ch0, 35 buffers), as in dev7.

5. Not run
==========

``make signoff`` (the ``--record`` run and project checks in one target; the record check of the
release run compared against the figures dev7 recorded), ``make proofs`` (run proofs4 on the
same RTL), ``make ci`` at this commit in this run, and the view checks' trials on deliberately
bad copies, which earlier runs made.
