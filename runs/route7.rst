==================================================================================
route7 and signoff8: the SDC read on parasitics, short chain ends, measured taps
==================================================================================

route7: ``make final NUM_CORES=10 BUILD_DIR=build/cqi_r7`` on commit d7c6c3c (the fixes of
runs/route6.rst), in a copy of route6's build folder: synthesis to the clock tree were kept
(inputs unchanged), every stage from the scan stage on ran again. A first start of route7 on
3f253a4 was stopped during global route: its repair stage had kept last_sent's tap (32.0 ps from
the means against 32.2 before), since the old tap net looked removed; d7c6c3c reconnects by name.

=========== ========= ========= ========= ========== =================================================
Stage       Setup ps  Hold ps   TNS ps    Overflow   Note
=========== ========= ========= ========= ========== =================================================
scan                                                 chain ends 0.7 to 22.7 ps from the built tree's
                                                     port-register means, 0 to 69.1 um from the
                                                     natural ends; 16 scan_in input buffers
repair      -26.0     +13.1     -26.0                one repair-stage tap kept (u_ingress.ready, 0.9
                                                     ps), last_sent's undone; 2 taps moved halfway;
                                                     4,571 hold buffers (route6 4,306)
groute      +9.7      +15.0     0         0          route6: -10.3 ps, TNS -134.1 ps
route                                                0 markers (40 min 26 s)
eco         +5.0      -2.6                           30 cells to RVT, hold +5.6 ps
vt          +5.0      +5.4                           RVT 41.69%, SLVT 0.71%
=========== ========= ========= ========= ========== =================================================

The worst setup path after repair, as on route5 and route6, is the reset into the ingress unit
gate's enable (rst to u_ingress.u_cg_ingress.u_icg); global route's repair met it.

signoff8: ``make signoff NUM_CORES=12 BUILD_DIR=build/cqi_r7 SIGNOFF_ARGS=--record`` with an
empty signoff/pending, 955 s for the sign-off command; the record was not kept (the run failed)::

    PASS  lock, size, placement, structure, bench (16 of 16), grid, design, coverage, equiv (6 of 6),
          crossings (9 of 9), lvs (7 of 7), gatesim (24 of 24), rtl (6 of 6), power, macros,
          parasitics, electrical (13 of 13), slack (36 of 36), corners, drc, mutants, ir,
          constrained, exceptions, sdc, routing (6 of 6), goals
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.046256 ns (at most 0.04445), last_sent$_SDFF_PP0_/CLK at 0.4545,
               mean 0.5008; 7 of 367 port registers over
    SIGNOFF FAIL cqi_engine (not signed off): 27 passed; failed: clocks

Figures: setup +10.1 ps (func, SS), hold +7.2 ps (FF), clock slew 45.6 ps at TT, power 67.23 mW,
IR drop 1.11% VDD and 1.00% VSS, 101,488 placed cells, cell area 14,154 um2, utilisation 61.8%.
The project's checks by make signoff on the same views: RESET CHECK PASS (140 samples),
check_floorplan pass, scan shift PASS, IDLE RATIO PASS 4.18%, VT MIX PASS 41.69% RVT and 0.71%
SLVT.

Diagnosis
---------

Input hold, the scan_in buffers, clock slew and the data slew at FF are closed. The port-skew
miss is a matter of reference: sign-off measures each port register from the mean clock arrival
of all the clock's registers (0.5008 ns at SS over 12,175 clk registers: the mean of the SS
view's clock sinks gives the same figure), while the tree and repair stages of the flow aim at
the mean of the port registers alone (0.4791 ns at SS, by the same sinks). On that reference,
the 11 registers behind the tree-stage tap rpt_data[5]$_SDFFE_PP0P___port_tap (BUFx12, LVT;
last_sent, rpt_last and nine rpt_data registers) are 24.6 ps early, inside the flow's window of
25 ps, and 44.3 to 46.3 ps early against all registers at SS (28 to 30 ps at TT, 19 to 21 ps at FF).

Fix
---

The vt stage, which works on extracted wires, now judges the port registers against the mean of
all registers and, where a group lies over 40 ps early, moves its port tap from LVT to RVT if
that brings it nearer without making any port register over 40 ps late (run route7-eco). The
tree and repair stages still aim at the port registers' own mean; moving them to the all-register
mean needs the tree stage again (66 minutes on this design), which this session did not run.

route7-eco
----------

``make final NUM_CORES=10 BUILD_DIR=build/cqi_r7`` on commit 204745a: the vt and final stages
again on route7's routed database (the first try, on the commit before, read no arrivals after the
swap and printed 0.0 ps; the stage now updates timing first and stops on a missing arrival)::

    port registers from the mean of all registers: 46.1 ps early, 17.5 ps late at worst
    port tap rpt_data\[5\]$_SDFFE_PP0P___port_tap to RVT: 38.9 ps early, 17.5 ps late at worst
    worst slack max 5.0
    worst slack min 5.4

The flow's 46.1 ps before the swap matches sign-off's 46.3 ps at SS (signoff8).
