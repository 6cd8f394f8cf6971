=====================================================================
views1: hand-off views of signoff12's final views, tried for integration
=====================================================================

The hand-off stage was run on signoff12's final views (final.odb and final.gds of the clean
build of 7c8099e, final.odb sha256 8e1724a1d371...), with flow/handoff.tcl, the new
flow/handoff_sdc.tcl and flow/timing_model.tcl as ``make handoff`` runs them, in a build
folder of its own. Each view was then read back as an integrator would, in fresh sessions:
the constraints in ``sta`` with the kit's Liberty and the final netlist only, each Liberty model
as one cell of a wrapper netlist (scripts/try_liberty.py), and the abstract with the kit's
technology LEF in KLayout (scripts/check_lef.py). Block timing is read on signoff12's
parasitics (SS.spef and FF.spef of its sign-off run, which are the same file). Times are in ps.

Commands
========

The hand-off, as the ``handoff`` rule runs it (6 min, 3.4 GB at most)::

    export BUILD_DIR=<build> HANDOFF_DIR=<build>/handoff
    openroad -exit -no_init -threads 4 -log $BUILD_DIR/logs/handoff.log flow/handoff.tcl
    HANDOFF_MODE=func  openroad ... flow/handoff_sdc.tcl      # then shift
    MODEL_CORNER=slow  openroad ... flow/timing_model.tcl     # then fast

The tries, as the new ``handoff-check`` rule runs them::

    python3 scripts/try_liberty.py --corner SS --lib $HANDOFF_DIR/cqi_engine_slow.lib \
        --netlist $HANDOFF_DIR/cqi_engine.v --sdc $HANDOFF_DIR/cqi_engine_func.sdc \
        --spef <signoff12>/parasitics/SS.spef --work <work>/SS       # FF with the fast model
    $PYTHON_EXE scripts/check_lef.py --lef $HANDOFF_DIR/cqi_engine.lef \
        --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \
        --gds $HANDOFF_DIR/cqi_engine.gds --netlist $HANDOFF_DIR/cqi_engine.v

The constraint comparison below was made with a scratch script that is not part of the project:
one ``sta`` session per SDC and corner, reading the kit's Liberty of that corner, the hand-off
netlist and signoff12's SPEF. The committed SDC was read from the repository root with
``::clock_tree_built 1``. The handed-off SDC was read from another folder, in a private mount
namespace with an empty tmpfs over /opt/signoff (``unshare -m``), so that the helper could not
be found.

Constraints
===========

The committed constraints source the sign-off helper from /opt/signoff and call
``at_mean_arrival``, so their copies did not load elsewhere, and the shift mode was not resolved.
flow/handoff_sdc.tcl now reads each mode in an OpenROAD session of its own on the final database
and the hand-off SPEF, with the tree built and the clocks propagated, and writes
cqi_engine_func.sdc and cqi_engine_shift.sdc with ``write_sdc``. write_sdc states no units, so a
header and ``set_units -time ps -capacitance fF`` are put ahead of its text. The plain copies of
func.sdc, shift.sdc and cqi_engine.sdc are no longer handed off.

Each port delay keeps the helper's budget as a plain number with its ``-reference_pin``, the
register clock pin nearest the mean clock arrival. This follows the tree at every corner, whereas
a single number with the reference latency folded in would hold at one corner only. The session
loads SS, TT and FF, so the pin chosen is the one nearest the mean at all three.

Both files loaded in the fresh ``sta`` sessions without an error. Their only warnings were the
kit's Liberty warnings, also seen without any SDC, and seven "module ... not found" warnings for
the filler and tap cells of the netlist, which have no Liberty. The helper's namespace was absent
after reading. The table below compares the port delays as the timer sees them, with the
arrival at each input port and the required time at each output, under both SDCs. It gives the
largest difference over the ports of each interface at each corner (func mode).

========== ===== ======= ============ ======== ============ ======== ===========
Interface  Ports Corner  Input arrival (max)   Output required (max)  Largest
                         committed    hand-off committed    hand-off  difference
========== ===== ======= ============ ======== ============ ======== ===========
ch_*       147   SS      892.2        892.4    1044.2       1044.4   0.70
rpt_*      35    SS      982.2        982.4    954.2        954.4    0.70
reg_*      76    SS      1956.5       1956.5   2256.5       2256.5   0.13
scan_*     33    SS      981.2        981.4    3612.5       3612.5   0.70
ch_*       147   FF      658.0        657.4    810.0        809.4    0.66
rpt_*      35    FF      748.0        747.4    720.0        719.4    0.66
reg_*      76    FF      1887.4       1887.3   2187.4       2187.3   0.09
scan_*     33    FF      747.0        746.4    3543.4       3543.3   0.66
========== ===== ======= ============ ======== ============ ======== ===========

The worst slacks per path group, as reported by each session, are listed below.

====== ========== ============= ======== ============= ========
Corner Group      Setup                  Hold
                  committed     hand-off committed     hand-off
====== ========== ============= ======== ============= ========
SS     clk        10.10         10.10    21.15         21.15
SS     ctl_clk    951.25        951.24   38.90         38.90
SS     path delay 515.42        515.42
FF     clk        191.59        192.25   7.25          7.25
FF     ctl_clk    1507.38       1507.47  14.21         14.21
FF     path delay 701.09        701.09
====== ========== ============= ======== ============= ========

The committed SDC at SS and FF gives exactly the slacks of signoff12's report (setup +10.1 ps at
SS, hold +21.148 ps at SS and +7.249 ps at FF). The hand-off SDC gives the same slacks, except
clk setup at FF, where it reads 0.66 ps more. In shift mode the largest port difference is
1.15 ps (ch_*, rpt_* and scan_* at SS), and the slacks agree within 0.9 ps (clk setup at FF,
9458.44 against 9457.57).

The differences come from the reference pin alone. Each session wrote its constraints back with
write_sdc, and the two texts differed only in the reference pins and in the order of the SRAM
derate lines. In a one-corner session the helper picks the register nearest the mean at that
corner (u_mapper.wb_old[30] at SS, u_sinr.sigma_exp[4] at FF on signoff12's views, against
u_sinr.square_x[5][4] in the hand-off). Read in one session with all three corners, the
committed SDC chose u_sinr.square_x[5][0], a neighbour of the hand-off's pin. There the
worst slacks of both files agreed within 0.1 ps at every corner in both modes. Sign-off resolves
the committed SDC one corner at a time, so a file that stands alone can follow it only to
within these fractions of a picosecond.

Liberty
=======

A session of scripts/try_liberty.py reads the kit's Liberty of the corner and the block's model,
builds a wrapper netlist with the block as its one cell, and sets the clocks of the hand-off SDC
on its ports, propagated, with a 0 ps input or output delay on each named port and the SDC's
5 fF load. A second session runs the block's own STA on the hand-off netlist, signoff12's SPEF of
that corner and cqi_engine_func.sdc. For each port, both give the setup and hold requirement at
the port against its clock pin, and the clock-to-output as the latest and earliest arrival at
the port. The check figures are worked out from each session's worst path (data delay from the
port, capture clock latency and the check's margin), so uncertainty and input delays cancel.
A named port or arc missing from the model, a report without a path, or an ``sta`` error stops
the script with status 1.

In the table, "diff" is the model less the block STA, and "plain" is the same difference with
the block STA run on a copy of the SDC without set_timing_derate and set_driving_cell
(``--without-derates-and-drivers``)::

                                       SS (cqi_engine_slow.lib)          FF (cqi_engine_fast.lib)
    port          arc          clock     model   block    diff  plain     model   block    diff  plain
    ch_tvalid     setup        clk      -181.5  -192.4   +10.9   +0.6    -113.4  -110.0    -3.4   -0.0
    ch_tvalid     hold         clk       315.8   399.3   -83.5   -0.0     207.9   243.8   -35.9   +0.1
    ch_tdata[0]   setup        clk      -254.5  -266.9   +12.4   -0.0    -152.6  -151.0    -1.6   +0.0
    ch_tdata[0]   hold         clk       309.2   387.4   -78.2   +0.1     189.3   221.6   -32.3   -0.0
    ch_tready     clk-out max  clk       777.9   881.3  -103.4   -0.6     456.0   503.0   -47.0   -0.6
    ch_tready     clk-out min  clk       775.9   600.5  +175.4 +198.5     448.7   322.0  +126.7 +129.2
    rpt_ready     setup        clk      -171.6  -175.8    +4.2   -0.3     -85.8   -77.7    -8.1   +0.0
    rpt_ready     hold         clk       325.8   397.0   -71.2   +0.0     205.2   235.3   -30.1   -0.0
    rpt_valid     clk-out max  clk       657.2   751.9   -94.7   -2.0     376.6   418.2   -41.6   -1.5
    rpt_valid     clk-out min  clk       649.7   646.0    +3.7  +24.4     375.7   364.5   +11.2  +11.5
    reg_req       setup        ctl_clk   732.8   772.4   -39.6   -0.2     346.1   368.2   -22.1   -0.6
    reg_req       hold         ctl_clk   -58.1   -23.9   -34.2   +0.1      -8.4     4.6   -13.0   -0.0
    reg_wdata[0]  setup        ctl_clk   674.0   706.2   -32.2   +0.2     327.0   347.7   -20.7   -0.2
    reg_wdata[0]  hold         ctl_clk    -7.3    24.2   -31.5   +0.1      13.3    25.4   -12.2   +0.0
    reg_ack       clk-out max  ctl_clk   288.0   345.3   -57.3   -0.8     153.1   177.0   -23.9   -0.7
    reg_ack       clk-out min  ctl_clk   278.0   288.6   -10.6  +13.1     152.3   152.6    -0.3   +6.2
    reg_rdata[0]  clk-out max  ctl_clk   271.4   327.8   -56.4   -0.7     148.0   171.7   -23.7   -0.8
    reg_rdata[0]  clk-out min  ctl_clk   269.6   282.7   -13.1  +10.8     147.6   149.1    -1.5   +5.1
    scan_in[0]    setup        clk      -259.9  -276.8   +16.9   -0.5    -167.2  -166.9    -0.3   +0.0
    scan_in[0]    hold         clk       307.0   388.9   -81.9   +0.1     193.6   228.2   -34.6   -0.0
    scan_out[0]   clk-out max  clk       570.4   659.0   -88.6   -0.3     319.2   356.8   -37.6   -0.3
    scan_out[0]   clk-out min  clk       569.6   574.1    -4.5  +20.0     318.5   311.8    +6.7   +9.8
    scan_in[15]   setup        ctl_clk     8.4   -12.1   +20.5   +0.0     -10.5   -15.5    +5.0   -0.0
    scan_in[15]   hold         ctl_clk    23.7    71.2   -47.5   +0.0      32.0    50.9   -18.9   -0.0
    scan_out[15]  clk-out max  ctl_clk   294.5   351.6   -57.1   -0.3     158.9   182.7   -23.8   -0.3
    scan_out[15]  clk-out min  ctl_clk   286.9   301.5   -14.6   +8.4     158.6   160.4    -1.8   +4.3

Without derates and driving cells, the models follow the block's setup, hold and latest
clock-to-output within 2.0 ps at both corners. Three differences remain, and they matter to the
parent design:

- write_timing_model sets the SDC's derates aside while it builds the model, so the 5% early
  and late derates of the block's own STA are not in the model. With them, the block needs up
  to 83.5 ps more hold time at its inputs and launches up to 103.4 ps later than the model
  says (SS, ch_tvalid and ch_tready). The parent must derate the block's arcs itself.
- The model has one clock-to-output table for each output, the latest arrival, and it serves as
  the earliest too. The block's earliest ch_tready arrives 175.4 ps (SS) and 126.7 ps (FF)
  sooner than the model says, so hold at the parent's receiving registers is judged optimistic.
  Hold across the boundary must be judged on the block's netlist and SPEF, or with that margin.
- The setup and hold checks of the model are single values and ignore the input slew. The
  block's own SDC drives each input with BUFx2_ASAP7_75t_R.

The wrapper's clocks must be propagated. With ideal clocks, OpenSTA takes the model's clock
tree path (its insertion delay) as ideal as well, and the clock-to-output came out short by
exactly that delay in a trial on a small netlist.

A first hand-off extracted its SPEF with ``-lef_res``. Its models were up to 8.5 ps from the
block STA on signoff12's parasitics even without derates (reg_wdata[0] setup at FF). Extracted
with the rules' via resistance, as sign-off extracts, the SPEF is the same size as signoff12's
and the models came within 2.0 ps. The figures above are from that trial hand-off, made with a
working copy of flow/handoff.tcl. The committed flow/handoff.tcl of release 1.0, and the eco, vt
and eco-edits stages, still extracted with ``-lef_res``. Release 1.1 drops it in all four, so
every stage extracts as sign-off does (run release2).

None of the port paths tried passes through an SRAM macro (no fakeram cell on any of the 26 worst
paths), and every port meets a register. The models were made with the SRAMs' typical-only
Liberty at both corners, so any arc that does rest on an SRAM is an estimate, and the 10% SRAM
derate of the SDC is not in the models either.

Given a port that does not exist, the script stopped with status 1::

    MISSING ch_tdata[128]: not a pin of cqi_engine in .../cqi_engine_slow.lib
    try_liberty: 1 ports or arcs missing from the model

Abstract
========

scripts/check_lef.py reads the abstract with the kit's technology LEF in KLayout and the GDS
with KLayout. The die is the bounding box of the GDS top cell, which equals the DIEAREA of
final.odb (0 0 to 242946 153630 at 1000 per um). Every port of the netlist must have a pin
shape on the edge and layer of its interface, from the floorplan section of the specification:
``ch_*`` on the west edge and ``rpt_*`` on the east edge on M4, and the rest on the north edge on
M5. The register port, clocks, resets and chain 15's scan pair must lie in its middle third, and
each other scan pair within 4 um of the centre of its fifteenth of the width. VDD and VSS must
be on M7 only, and no shape may be drawn on a layer above M7. The script printed::

    LEF .../cqi_engine.lef: cqi_engine 242.946 x 153.630 um, origin (0.000, 0.000)
    GDS .../cqi_engine.gds: top cell bounding box (0.000, 0.000) to (242.946, 153.630), 242.946 x 153.630 um
    signal ports in the netlist: 296; LEF pins: 298
    signal pin shapes by edge and layer:
      east     M4      35
      north    M5     114
      west     M4     147
    supply pin VDD shapes: M7 24
    supply pin VSS shapes: M7 24
    layers drawn: LVTN.OBS 1, LVTP.OBS 1, M1.OBS 1, M2.OBS 1, M3.OBS 1, M4.OBS 1, M4.PIN 182,
        M5.OBS 1, M5.PIN 114, M6.OBS 1, M7.OBS 1, M7.PIN 48, OUTLINE 1, RVTN.OBS 1, RVTP.OBS 1,
        SLVTN.OBS 1, SLVTP.OBS 1
    LEF CHECK PASS: 0 misses

On a copy of the abstract with rpt_valid moved to M6, the VDD straps moved to M6 and an M8
obstruction added, it stopped with status 1::

    FAIL rpt_valid: shape on M6, the port map gives M4
    FAIL VDD: shapes on M6 (24), supply pins belong on M7
    FAIL M8.OBS: drawn above M7 (1 shapes)
    LEF CHECK FAIL: 3 misses

Not checked
===========

- The constraint comparison is not part of the project's checks, and ``make handoff-check`` does
  not repeat it. The handoff-check rule itself was not run through make. Its commands were run
  one by one as listed above.
- In shift mode, no path reaches the ``rpt_*`` outputs under either SDC. This was not looked
  into.
- The Liberty models were tried on 13 ports, one input and one output or more of each
  interface, and in func mode only. The shift mode has no model.
- The abstract's obstructions cover the die on M1 to M7 and on the implant layers, all but the
  lowest 0.373 um of it. The chip can therefore route nothing over the block below M8. That is as the specification
  intends, but it was not checked against the chip's floorplan.
