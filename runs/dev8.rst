====================================================================
dev8: revision 3 with the factor store's read mend, synthesis to GDS
====================================================================

Dev8 lays out the RTL of commit f515552, revision 3 with the factor store's read mend (runs
rate1), by the base flow from synthesis to GDS, with the flow and constraints of release 1.4
unchanged, in the working checkout. The mend adds ``s_ready`` of the SINR unit (a decode of
its phase register ANDed with ``live[0]``) to the factor store's read issue, which drives the
two factor macros' chip enable and the read pointer, so the new timing paths run from the
SINR unit's registers to ``u_fac0`` and ``u_fac1``.

1. Run
======

=================================== ========= ===============================================
Step                                Time      Note
=================================== ========= ===============================================
make final NUM_CORES=8              3 h 55 m  synthesis to GDS; detailed route 1 h 45 min
                                              (30.7 GB peak), beside make proofs at four
                                              jobs and the bench runs
make signoff NUM_CORES=10           58 min    ``SIGNOFF_ARGS=--record``; status 0
make handoff NUM_CORES=4            62 min    beside make signoff; every view written
make handoff-check NUM_CORES=4      6 min     Liberty 4 x 580 arcs and LEF, pass
make sdc-compare NUM_CORES=5        8 min     SDC COMPARE PASS, 0 misses
make sram-lead NUM_CORES=4          9 min     report, section 2
=================================== ========= ===============================================

The stages gave the figures below.

=============== ========================================================================
Stage           Figures
=============== ========================================================================
synth           84,340 cells (dev7: 84,247)
floorplan       242.946 x 153.630 um, 54.0%
cts             port registers of ``clk`` 24.5 ps (SS) and 15.4 ps (FF) from the mean of
                all registers at worst, ``ctl_clk`` 4.3 and 3.4 ps
repair          4,778 hold buffers, none on SRAM inputs; setup -165.5 ps on placement
                parasitics (``rst`` to the ingress gate enable, through seven hold
                buffers), the path that dev7's repair stage left at -101.0 ps
groute          setup +3.9 ps, hold +15.0 ps, overflow 0; 252 hold buffers
route           18,292 markers after the first pass, 0 after the fifth
eco             before: setup +9.1 ps, hold +0.8 ps; 85 cells to RVT: hold +5.4 ps
vt              RVT 41.30%, SLVT 1.06%; port registers 22.9 ps early and 13.7 ps late of
                the mean at worst, no late swap needed; setup +9.2 ps, hold +5.1 ps
=============== ========================================================================

Sign-off met setup on every path with +9.2 ps at worst (section 2), so the new paths from the
SINR unit to the factor macros met it too; their own slack was not reported separately.

2. Sign-off
===========

``make signoff`` ran the sign-off command with ``--record`` and then the project checks. The
command gave SIGNOFF PASS, 28 passed, with frozen, antenna, rebuilt, levels and faults not
applicable and the record written, not compared (18 figures into runs/signoff.csv). Its items
include bench 16 of 16 (workload 52,804 cycles), coverage 99.6% lines and 99.1% branches, mutants
28 of 30 and 18 of 20 (survivors 13, 18, 95 and 108, as on dev7), equivalence of 12,759
registers, rtl 13,083 registers, gatesim 24 of 24, crossings 9 of 9, LVS, DRC (kit deck) and
routing (0 opens, 0 shorts), clock slew 40.8 ps at TT, IR drop 1.13% on VDD and 1.07% on VSS,
power 67.54 mW (SRAMs as their stated figures: estimate), 84,316 cells at synthesis without
buffers and ties, and::

    port_skew/func/SS/clk: 0.022879 ns (at most 0.04445), u_ingress.wake$_SDFF_PP0_/CLK at
        0.4895, mean 0.5124; 0 of 367 port registers over
    port_skew/func/TT/clk: 0.018568 ns; port_skew/func/FF/clk: 0.018766 ns
    port_skew/func/SS/ctl_clk: 0.0053477 ns (at most 0.2)
    setup/func/SS: 0.00917 ns, ring_rd_tag[1]$_SDFFE_PP0P_/QN to u_gram.column[80]$_DFF_P_/D
    hold/func/FF: 0.005141 ns, u_factor.u_reciprocal.seed_normal[1]$_DFF_P_/QN to
        u_ingress.wake$_SDFF_PP0_/SI
    goals: bench_pass_cycles 52804 (at most 52875), die_area_um2 37324 (at most 37330)

The views of ``make handoff`` passed their checks: every Liberty arc of every signal port in
func and shift at SS and FF within 2 ps of the block's STA or pessimistic (580 arcs each), the
LEF against the GDS and port map with 0 misses, and the hand-off SDC against the committed
constraints with 0 misses. The SRAM clock lead at FF is 52.3 to 94.6 ps (``u_mi`` 52.3 ps, its
inputs' hold +30.2 ps with 18 buffers). At SS the inputs of ``u_fac0``, whose chip enable the
mend now drives from the SINR unit, have +52.9 ps of setup, the least of the six macros.

The project checks all passed: four-state reset (140 samples), gate idle, the floorplan check
(296 pins held to the pin table), scan shift through every chain, idle ratio 4.41% (at most
14%) and Vt mix 41.30% RVT and 1.06% SLVT. ``make signoff`` ended with status 0.

3. What was not run
===================

A ``--release`` run and a rebuild from a clean checkout at one commit were not made, so dev8 is
not a release. The pass_rate test runs in CI, not in the sign-off bench.
