=====================================================================
signoff10: make signoff from a clean checkout, every stage rebuilt
=====================================================================

``git clone`` of commit 1057d3d into an empty folder, then ``make signoff NUM_CORES=10`` there:
no build folder existed, so synthesis, floorplan, grid, scan flops, placement, clock tree, scan
stitching, repair, global and detailed routing, eco, vt and final stages all ran, then the
sign-off command in both modes at SS, TT and FF, then the project's checks. The stage inputs of
1057d3d are those of 204745a (route7 and signoff9).

=========== ========== =============================================================
Stage       Ended      Note
=========== ========== =============================================================
synthesis   10 min     1_2_yosys.v the same, byte for byte, as route7's
floorplan
to place    21 min     floorplan, grid, scan-flop, placed databases the same as route7's
clock tree  23 min     clock-tree, scan and repair databases the same as route7's
scan        24 min
repair      32 min
groute      42 min     the database differs from route7's byte for byte; the routed one does not
route       91 min     detailed route shared the cores with another run
eco, vt,
final       108 min    route, eco, vt and final databases, final netlist the same as route7's
sign-off    124 min    the sign-off command
own checks  139 min    reset, floorplan, scan shift, idle ratio, Vt mix
=========== ========== =============================================================

The sign-off command::

    PASS  size, structure, placement, bench (16 of 16), design (14 of 14), equiv (6 of 6),
          crossings (9 of 9), grid, coverage, lvs (7 of 7), gatesim (24 of 24), power, macros,
          parasitics, electrical (13 of 13), slack (36 of 36), corners, rtl (6 of 6), ir, drc,
          mutants, routing (6 of 6), exceptions, clocks (16 of 16), constrained (19 of 19),
          sdc (21 of 21), goals
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cqi_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    pass port_skew/func/SS/clk: 0.038989 ns (at most 0.04445), last_sent$_SDFF_PP0_/CLK at 0.4618,
         mean 0.5008; 0 of 367 port registers over
    pass slew/func/TT: 45.609 ps (at most 60), u_factor.bank2_l32[20]$_DFF_P_/CLK; 0 of 12747 pins over

(lock is not applicable in a clone that stands alone: the run found nothing to compare it with.)
Every figure equals signoff9's: setup +10.1 ps (func, SS), hold +7.2 ps (FF), power 67.23 mW, IR
drop 1.11%, 101,488 placed cells, cell area 14,154 um2, 521,935 um of wire, 0 router markers.

The project's checks, run by the same make signoff: RESET CHECK PASS (140 samples),
check_floorplan pass, scan shift check PASS (16 chains, 0 bits missed), IDLE RATIO PASS 4.18%,
VT MIX PASS 41.70% RVT, 0.71% SLVT. make signoff ended with status 0, 2 h 19 min after it began.
