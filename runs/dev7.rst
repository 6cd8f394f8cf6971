==========================================================================
dev7: revision 3 on the frozen outline, port taps aimed at sign-off's mean
==========================================================================

Dev7 is the second layout of revision 3. It rebuilds the floorplan onwards with the RTL of dev6
(synthesis kept, 84,247 cells) and the flow and constraints of commit 12364be (RTL of commit
eb7dd20), in the working checkout, to mend dev6's two sign-off misses (runs/dev6.rst). The
changes against dev6 are:

- flow/floorplan.tcl keeps the frozen outline, 242.946 x 153.630 um (core 238.626 x 149.310 um),
  and reports the utilization that the netlist reaches, 54.02%. The pins are release 1.3's again:
  the floorplan check passes against the pin table, and ``make pin-table`` on this floorplan
  writes the committed table byte for byte.
- Port taps (flow/clock_taps.tcl) aim at the mean clock arrival of all the clock's registers, as
  sign-off takes it, where dev6 aimed at the port registers' own mean, and take source nets within
  120 um of their group at the tree stage (100 um before). The repair stage's 70 um and its
  halfway move of a long tap are unchanged.
- The vt stage (flow/vt_recover.tcl) moves the LVT buffers on a late port register's clock path
  to SLVT, one at a time on extracted parasitics, and keeps a swap only where the port registers
  end nearer the means and hold is no worse by over 0.5 ps.
- The hand-off SDC is written for each mode and corner in a session of one corner.

A first start of dev7 with source nets limited to 50 um was stopped in its repair stage:
there, ``u_ingress.wake`` (alone at the west edge, 85 um from its level-3 branch point) came out
78.3 ps after the mean of all registers at SS on placement parasitics, and no net of its branch
within 50 um was early enough to tap.

1. Run
======

=================================== ========= ===============================================
Step                                Time      Note
=================================== ========= ===============================================
make final NUM_CORES=8, first start 32 min    floorplan to the repair stage with taps limited
                                              to 50 um; stopped (see above)
make final NUM_CORES=8              3 h 11 m  tree stage to the vt stage (commit 5cbcf6c);
                                              the detailed route took 1 h 57 min (30.7 GB
                                              peak) beside make proofs at four jobs; stopped
                                              in the vt stage when the eco stage left -0.2 ps
                                              of hold
make final NUM_CORES=8              28 min    vt and final stages again (commit 12364be)
make signoff NUM_CORES=8            58 min    every check passed, SIGNOFF FAIL on the two
                                              stale pending rows (``SIGNOFF_ARGS=--record``)
make handoff NUM_CORES=4            61 min    beside make signoff; eight SDC and model
                                              sessions
make handoff-check NUM_CORES=4      9 min     Liberty 4 x 580 arcs and LEF, pass
make sdc-compare NUM_CORES=4        16 min    SDC COMPARE PASS, 0 misses
make sram-lead NUM_CORES=4          7 min     report, section 4
signoff run --release, -j 8         37 min    SIGNOFF PASS, 29 passed, lock 2 of 2, record
=================================== ========= ===============================================

The stages gave the figures below.

=============== ========================================================================
Stage           Figures
=============== ========================================================================
floorplan       242.946 x 153.630 um, 54.02% (84,247 cells at synthesis, kept from dev6)
cts             ``u_ingress.wake`` 71.5 ps after the mean at SS as built; tapped from
                ``clk_regs`` (overhead 80.3 ps SS, 55.1 ps FF), predicted 11.7 ps from
                the means; port registers of ``clk`` 26.3 ps from the mean at worst
repair          the ``wake`` tap, 109.0 um from its register, moved halfway; 5,394 hold
                buffers; setup -101.0 ps on placement parasitics (``rst`` to the
                ingress gate enable, through three hold buffers)
groute          setup +4.6 ps, hold +15.0 ps, overflow 0
route           18,973 markers after the first pass, 0 after the eighth
eco             setup +10.1 ps, hold -4.0 ps; 109 cells to RVT, hold -0.2 ps left at FF
                (``s_tag[1]`` to ``u_sinr.entry_tag[0][1]``, no data cell left to swap)
vt              RVT 41.73%, SLVT 0.89%; port registers 20.8 ps early and 19.1 ps late
                of the mean at worst, no late swap needed; the leaf buffer
                ``clkbuf_leaf_7__000338_`` to RVT took ``s_tag[1]``'s paths from -0.3 to
                +4.0 ps of hold; setup +12.9 ps, hold +4.0 ps
=============== ========================================================================

2. Diagnosis of the port-register skew
======================================

``u_ingress.wake`` samples ``ch_tvalid`` at the west edge, alone, 85 um from the level-3 branch
point of the ungated register tree. On dev6's database, read once on placement parasitics (its
repair stage) and once on the extracted wires (its eco stage), the register and the mean of all
``clk`` registers at SS were:

=============================== ================= ================= ===========
Point                           Placement (ps)    Extracted (ps)    Change (ps)
=============================== ================= ================= ===========
Mean of all ``clk`` registers   567.2             513.5             -53.7
``clkbuf_1_0_0_clk_regs`` out   553.0             518.8             -34.2
Tap input, after its stub       558.8             524.7             -34.1
``u_ingress.wake``              608.5             572.5             -36.0
=============================== ================= ================= ===========

The register was already 41.3 ps after the mean on placement parasitics, where the flow read it
against the port registers' own mean; the extracted wires then took the mean 17.7 ps further
from it than the register's own path. Dev7 aims the taps at the mean of all registers and takes
an earlier source net, ``clk_regs``: on placement parasitics the register ended 13.1 ps before
the mean at SS and 3.6 ps after it at FF, and on the extracted wires of the vt stage no port
register was over 20.8 ps from the mean.

The vt stage's late swaps (LVT to SLVT on a late port register's clock path) were tried on dev6's
eco database: four buffers took ``u_ingress.wake`` from 58.9 to 39.0 ps after the mean at SS,
with setup +25.5 ps and hold +5.6 ps unchanged. On dev7 no port register was late enough to use
them.

3. Sign-off
===========

``make signoff`` ran the sign-off command with ``--record`` and then the project checks. Every
check of the command passed: bench 16 of 16, coverage 99.6% lines and 99.1% branches, mutants
28 of 30 and 18 of 20 (survivors 13, 18, 95 and 108, as on dev6), equivalence of 12,759
registers, rtl 13,083 registers, crossings 9 of 9, LVS, DRC and routing, slack 36 of 36, clock
slew 38.6 ps at TT, IR drop 0.96% on VDD and 1.37% on VSS, power 67.68 mW (SRAMs as their stated
figures: estimate), and::

    port_skew/func/SS/clk: 0.019094 ns (at most 0.04445), u_mapper.wb_old[50]$_DFF_P_/CLK
        at 0.533, mean 0.5139; 0 of 369 port registers over
    port_skew/func/TT/clk: 0.020141 ns (at most 0.04445); 0 of 369 port registers over
    port_skew/func/FF/clk: 0.020788 ns (at most 0.04445); 0 of 369 port registers over
    setup/func/SS: 0.012943 ns, u_sinr.acc0[12]$_DFF_P_/QN to u_sinr.xa_re[16]$_DFF_P_/D
    hold/func/FF: 0.003998 ns, s_tag[1]$_DFF_P_/QN to u_sinr.entry_tag[0][1]$_DFF_P_/D
    die_area_um2: 37324 (at most 37330)

The verdict was nevertheless::

    FAIL  clocks       16 of 17 items passed
        fail pending/port_skew/func/*/clk: nothing fails under the pending row
             cqi_engine:clocks:port_skew/func/*/clk: remove the row
    FAIL  goals        2 of 3 items passed
        fail pending/die_area_um2: nothing fails under the pending row
             cqi_engine:goals:die_area_um2: remove the row
    SIGNOFF FAIL cqi_engine (not signed off): 26 passed; failed: clocks, goals

since signoff/pending still held dev6's two rows. They were removed (commit b15f019), and the
command was run again with ``--release`` on the same database (37 min, ``-j 8``, beside the view
checks)::

    PASS  lock         2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cqi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks it as a release run with nothing left unrun.

The project checks all passed: reset check 140 samples, gate idle 0 idle edges on each unit
clock, floorplan check pass (296 pins against release 1.3's pin table), scan shift pass on 16
chains, idle ratio 4.67%, Vt mix 41.73% RVT and 0.89% SLVT.

4. Views
========

``make handoff-check`` passed: every one of the 580 arcs of each mode at SS and FF is within 2 ps
of the block's STA or pessimistic, and the LEF check found 0 misses (296 signal ports, outline
242.946 x 153.630 um). ``make sdc-compare`` passed with 0 misses in func and shift at SS and FF,
with one hand-off SDC for each mode and corner. The SRAM lead at FF (a report, not a limit;
design review, finding 5)::

    macro                        registers    macro     lead      setup       hold  buffers
    u_ch0                           281.5    222.8     58.8      502.2       25.6       35
    u_ch1                           281.5    214.1     67.4      477.9       67.0      157
    u_ch2                           281.5    190.1     91.4      442.9       95.0      164
    u_fac0                          265.9    195.0     70.9      525.2       40.6        3
    u_fac1                          272.3    184.7     87.6      509.2       60.3       15
    u_mi                            300.4    229.3     71.1      475.6       47.7       13

5. Not run
==========

The run was made in the working checkout with the build folder of dev6 (synthesis kept), not
from a clean clone, and is not tagged as a release.
