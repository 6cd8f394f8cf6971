=======================================================================
signoff12: make signoff from a clean checkout with the folded procedures
=======================================================================

``git clone`` of commit 7c8099e into an empty folder under /var/cache, then
``make signoff NUM_CORES=10`` there. 7c8099e folds the repeated procedures (one
read_constraints_on_placement in flow/setup.tcl for the scan, repair and groute stages, one
input-pin list and one driving-register procedure in flow/clock_taps.tcl), so every stage from
the floorplan on ran with new input hashes, and it adds the die-area goal of the locked limits.

=========== ========== =============================================================
Stage       Ended      Note
=========== ========== =============================================================
synthesis   9 min      83,967 cells by sign-off's count, as signoff9
to place    19 min     floorplan, grid, scan flops, global and detailed placement
clock tree  22 min
scan        22 min
repair      30 min     setup -26.0 ps, hold +13.1 ps, as route7
groute      40 min     setup +9.7 ps, hold +15.0 ps, no overflow, as route7
route       85 min
eco, vt,
final       103 min    RVT 41.69% after the vt stage, one port tap to RVT, as route7
sign-off    121 min    the sign-off command
own checks  130 min    reset, floorplan, scan shift, idle ratio, Vt mix
=========== ========== =============================================================

The sign-off command::

    PASS  size, placement, structure, bench (16 of 16), grid, design (14 of 14), equiv (6 of 6),
          coverage, lvs (7 of 7), crossings (9 of 9), gatesim (24 of 24), power, electrical
          (13 of 13), parasitics, slack (36 of 36), corners, macros, rtl (6 of 6), drc, mutants,
          ir, constrained (19 of 19), exceptions, clocks (16 of 16), sdc (21 of 21), routing
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cqi_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    pass die_area_um2: 37324 (at most 37330)
    pass port_skew/func/SS/clk: 0.038989 ns (at most 0.04445), last_sent$_SDFF_PP0_/CLK at 0.4618,
         mean 0.5008; 0 of 367 port registers over

(lock is not applicable in a clone that stands alone: the run found nothing to compare it with.
signoff lock in the working checkout gave LOCK PASS on 7c8099e.) Every recorded figure equals
signoff10's: setup +10.1 ps (func, SS), hold +7.2 ps (FF), port skew 39.0 ps, clock slew
45.6 ps at TT, power 67.23 mW, IR drop 1.11%, 101,488 placed cells, cell area 14,154 um2,
521,935 um of wire, 61.8% utilization, die 242.946 x 153.630 um. The folding moved no figure.

The project's checks, run by the same make signoff: RESET CHECK PASS (140 samples),
check_floorplan pass, scan shift check PASS, IDLE RATIO PASS 4.18%, VT MIX PASS 41.70% RVT,
0.71% SLVT. make signoff ended with status 0 after 7,784 s (2 h 10 min).
