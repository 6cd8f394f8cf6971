================================================================
signoff9: the whole sign-off passes on route7's final views
================================================================

``make signoff NUM_CORES=10 BUILD_DIR=build/cqi_r7 SIGNOFF_ARGS=--record`` on commit 204745a, with
an empty signoff/pending; make found every stage unchanged (route7 with the vt stage of
route7-eco). The sign-off command ran both modes at SS, TT and FF in 1,120 s::

    PASS  lock, size, structure, placement, bench (16 of 16), design, grid, equiv (6 of 6), coverage,
          lvs (7 of 7), crossings (9 of 9), gatesim (24 of 24), macros, power, rtl (6 of 6),
          electrical (13 of 13), parasitics, corners, slack (36 of 36), ir, drc, mutants,
          routing (6 of 6), clocks (16 of 16), exceptions, constrained (19 of 19), sdc (21 of 21),
          goals
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    pass port_skew/func/SS/clk: 0.038989 ns (at most 0.04445), last_sent$_SDFF_PP0_/CLK at 0.4618,
         mean 0.5008; 0 of 367 port registers over
    pass slew/func/TT: 45.609 ps (at most 60), u_factor.bank2_l32[20]$_DFF_P_/CLK; 0 of 12747 pins over
    pass drop/VDD: 1.1074 % (at most 3); drop/VSS: 1.001 %

Figures: setup +10.1 ps (func, SS), hold +7.2 ps (func, FF; +21.1 ps at SS), shift setup
+515.4 ps (SS); power 67.23 mW on the workload's busy window at TT (SRAMs at their stated
figures); 101,488 placed cells, cell area 14,154 um2, utilisation 61.8%; 12,747 registers,
52,914 timed endpoints; 521,935 um of wire, 0 router markers; mutants 28 of 30 (all) and 18 of 20
(control); lines 99.6%, branches 99.1%; 52,804 cycles a pass. The recorded figures in
runs/signoff.csv are this run's.

The project's checks, run by the same make signoff after the sign-off command: RESET CHECK PASS
(140 samples), check_floorplan pass, scan shift check PASS (16 chains), IDLE RATIO PASS 4.18%
(busy 27.91 mW, idle 1.17 mW of standard cells, 100% annotated), VT MIX PASS 41.70% RVT and 0.71%
SLVT. make signoff ended with status 0.
