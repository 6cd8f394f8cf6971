=====================================================================
dev6: revision 3 laid out by the base flow, two sign-off misses
=====================================================================

Dev6 is the first layout of revision 3. The revision 2 patch and the revision 3 mends were
applied to rtl/, tb/, model/ and tests/, and the base flow built the layout from synthesis to
GDS with the RTL, constraints and flow of commit 6875f09 (later commits change tests, documents
and the Makefile's unit-bench target only, none of them a stage input). The run was made in the
working checkout with build/ linked to an empty folder, not from a clean clone.

1. Run
======

The steps are listed below.

=================================== ========= ===============================================
Step                                Time      Note
=================================== ========= ===============================================
make final NUM_CORES=8              3 h 53 m  synthesis to GDS; the detailed route took 2 h 0
                                              min (30.6 GB peak) beside bench and mutant runs
                                              of four jobs
make signoff NUM_CORES=8            55 min    SIGNOFF FAIL, 26 passed, clocks and goals
                                              failed (``SIGNOFF_ARGS=--record``, so the
                                              figures are in runs/signoff.csv); every project
                                              check passed
make handoff NUM_CORES=4            52 min    beside make signoff
make handoff-check NUM_CORES=4      9 min     Liberty 4 x 580 arcs and LEF, pass
make sdc-compare NUM_CORES=4        17 min    SDC COMPARE FAIL, 849 misses
make sram-lead NUM_CORES=4          7 min     report, section 3
=================================== ========= ===============================================

The project checks gave: reset check 140 samples, gate idle 0 idle edges on each unit clock,
floorplan check pass (296 pins, against the pin table renewed for the wider die; 26 scan pins
missed against release 1.3's table before the renewal), scan shift pass on 16 chains, idle ratio
4.56%, Vt mix 42.03% RVT and 0.71% SLVT.

The stages gave the figures below.

=============== ========================================================================
Stage           Figures
=============== ========================================================================
synth           84,247 cells (frozen RTL 83,967), die 243.162 x 153.630 um at 54%
repair          5,979 hold buffers, setup -40.0 ps (``rst`` to the ingress gate enable)
groute          setup +4.3 ps, hold +14.4 ps, overflow 0
route           18,386 markers after the first pass, 0 after the fourth
eco             setup +23.7 ps, hold -0.4 ps repaired to +5.2 ps
vt              RVT 42.03%, SLVT 0.71%, setup +25.5 ps, hold +5.6 ps
=============== ========================================================================

2. Sign-off
===========

The sign-off run ended with::

    FAIL  clocks       14 of 16 items passed, 1893 s
        fail port_skew/func/SS/clk: 0.05893 ns (at most 0.04445), u_ingress.wake$_SDFF_PP0_/CLK
             at 0.5725, mean 0.5135; 1 of 369 port registers over
        fail port_skew/func/TT/clk: 0.048559 ns (at most 0.04445), u_ingress.wake$_SDFF_PP0_/CLK
             at 0.419, mean 0.3704; 1 of 369 port registers over
    FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 37357 (at most 37330)
    SIGNOFF FAIL cqi_engine (not signed off): 26 passed; failed: clocks, goals

Every other check passed: bench 16 of 16, coverage 99.6% lines and 99.1% branches, mutants 28 of
30 and 18 of 20 (survivors 13, 18, 95 and 108, the same four as revision 2's 13, 18, 95 and 107),
equivalence of 12,759 registers, rtl 13,083 registers, crossings 9 of 9, LVS, DRC and routing,
setup +25.5 ps and hold +5.6 ps in both modes at every corner, clock slew 42.3 ps at TT, IR drop
1.06% on VDD and 1.00% on VSS, power 67.66 mW (SRAMs as their stated figures: estimate).

3. Diagnosis
============

Port skew. ``u_ingress.wake`` is the wake-up register of the ingress gate and samples
``ch_tvalid`` at the west edge. The tree stage taps it from ``clknet_1_0_0_clk_regs`` with
65.8 ps of overhead at SS, and the tap stands 92.6 um from the register, beside its source
net. The repair stage moves the tap halfway and reads 44.7 ps from the means, at the limit,
and the extracted tap wire adds the rest (58.9 ps at SS). Release 1.3's layout had no such
tap. The cure is a tap placed beside the register from a net near the west edge, or a register
placed nearer its tap, and needs a new run of the tree stage onwards.

Die area. flow/floorplan.tcl sizes the die from the synthesized cell area at 54% and 1.6:1.
Revision 3's synthesis has 280 more cells than the frozen RTL's, so the die is 0.216 um wider
than the frozen outline, 27 um2 over the goal. The floorplan is to keep the frozen outline of
242.946 x 153.630 um, which also keeps release 1.3's pins. Both misses stand in signoff/pending.

Hand-off SDC. ``make sdc-compare`` lists 849 misses, all at SS, in func and shift, on the
``clk`` ports and the ``clk`` group::

    FAIL func SS ch_tdata[0] arrival max: committed 903.625, hand-off 906.870 (+3.245 ps)
    FAIL func SS ch_tdata[0] arrival min: committed 478.431, hand-off 475.698 (-2.733 ps)
    FAIL shift SS group clk setup: committed 3673.849, hand-off 3670.603 (-3.246 ps)

Every ``clk`` budget moves by the same amount and FF is within 2 ps, which points at the one
``-reference_pin`` that the hand-off SDC keeps for every corner, chosen nearest the mean at all
three (flow/handoff_sdc.tcl). It is ``u_gram.lanes[1].u_lane.sum_re[9]/CLK`` for all 424 ``clk``
ports, while the committed constraints at SS refer to ``u_mapper.cw2_mi[5]/CLK``. The arrivals of
the two pins were not compared. Release5 had 0 misses.

SRAM lead at FF (a report, not a limit; design review, finding 5)::

    macro                        registers    macro     lead      setup       hold  buffers
    u_ch0                           285.0    262.7     22.2      516.2        7.2      142
    u_ch2                           284.9    207.4     77.5      425.9       83.3      182

4. Not run
==========

The run was not from a clean clone and is not a release. ``signoff run --release`` and ``make
proofs`` were not run.
