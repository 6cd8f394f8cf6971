===============================
Mayenne-CQI integration notes
===============================

1. Block
========

``cqi_engine`` is delivered as one flat hard macro on the ASAP7 kit. It holds the whole
channel-quality engine with its six SRAM macros, and runs the compute clock ``clk`` at
1.125 GHz (SS, 0.63 V, 100 C) and the register-port clock ``ctl_clk`` at 250 MHz. Signal and
supply routing use M1 to M7 over the whole outline. M8 and M9 are left empty for the chip grid
and for the chip's wiring over the block.

Every figure in these notes names the run that measured it, and runs/runs.csv gives the commit
of each run. The figures were measured on the layout of release 1.1 and its revision 2 ECO. The
layout of revision 3, release 1.4 (run dev7, on the same outline and pins, rebuilt from a clean
clone byte for byte in run release6), passes every sign-off check, and its own figures stand in
runs/dev7.rst and the README; where they differ from the figures here, dev7's hold for revision
3. Release 1.1 was signed off in run release3 (``make signoff`` from a clean clone, SIGNOFF PASS
with every project check passing). Figures that name signoff12 are those of release 1.0 and were
not measured again. The outline, macros and supply straps of sections 1 and 3 were read from
release3's final database by scripts/outline_report.tcl, and equal signoff12's.

The outline is given below.

===================== ========================================= ==========
Item                  Value                                     Run
===================== ========================================= ==========
Die                   242.946 x 153.630 um, origin at (0, 0)    release3
Die area              37,323.8 um2                              release3
Core                  238.626 x 149.310 um from (2.160, 2.160)  release3
Core area             35,629.2 um2                              release3
Macros                Six, on the south edge of the core        release3
Routing layers        M1 to M7
Free for the chip     M8 and M9
===================== ========================================= ==========

The die is the frozen outline that the Mayenne-CQI block specification, section 7, derives from
the frozen RTL's synthesized cell area (11,493.2 um2) and the macro area (7,724.6 um2) at 54%
utilization and an aspect ratio of 1.6, inside a 2.16 um margin. Revision 3 keeps it.

2. Pins
=======

Every signal pin has a fixed place, set by a rule in flow/floorplan.tcl, and no pin moves after
the floorplan. Each is a 0.192 x 0.024 um shape that touches the die edge, on M4 on the west and
east edges and on M5 on the north edge, centred on a routing track of its layer (0.048 um
pitch). No pin is on the south edge, where the SRAM macros stand. Offsets run along the edge
from the die's south-west corner, as y on the west and east edges and as x on the north edge,
and give the centre of the pin.

The rule places each interface as follows. Within each interface the bits run in order, at a
pitch of 0.096 um (two tracks).

============== ====== ====== ====== =================== ================================================
Interface      Pins   Edge   Layer  Offset (um)         Order along the edge
============== ====== ====== ====== =================== ================================================
``ch_*``       147    West   M4     74.892 to 88.908    ``ch_tdata[0]`` to ``[127]`` from south to
                                                        north, then ``ch_tuser[0]`` to ``[15]``,
                                                        ``ch_tlast``, ``ch_tvalid`` and ``ch_tready``
``rpt_*``      35     East   M4     75.180 to 78.444    ``rpt_data[0]`` to ``[31]`` from south to north,
                                                        then ``rpt_last``, ``rpt_valid`` and
                                                        ``rpt_ready``
North group    84     North  M5     115.596 to 123.948  From west to east: ``scan_in[15]``, ``clk``,
                                                        ``rst_n``, ``scan_en``, ``test_mode``,
                                                        ``ctl_clk``, ``ctl_rst_n``, ``reg_req``,
                                                        ``reg_we``, ``reg_addr[0]`` to ``[7]``,
                                                        ``reg_wdata[0]`` to ``[31]``, ``reg_ack``,
                                                        ``reg_irq``, ``reg_rdata[0]`` to ``[31]``,
                                                        ``scan_out[15]``. A free slot lies on each
                                                        side of ``clk`` and ``ctl_clk``
``scan_in``,   30     North  M5     7.980 to 234.924    Chains 0 to 14 from west to east, each pair
``scan_out``                                            (in, then out, 0.192 um apart) centred on its
                                                        fifteenth of the die width. The pair of chain
                                                        7, whose centre falls in the north group,
                                                        stands just east of the group, one free slot
                                                        after ``scan_out[15]``, 2.667 and 2.859 um
                                                        from the strip's centre (4 um allowed)
============== ====== ====== ====== =================== ================================================

The streams keep the spans that the pin placer gave release 1.0, on which the block's closure
rests, with the bits now in a fixed order and the handshake beside its data. The register port
sits with its unit at the middle of the north edge, with the clocks and resets. Spans chosen
from the data flow alone were tried and missed setup at global route (section 11).

The table below gives every signal pin, in order along each edge. It is generated from the
floorplan database (make pin-table), and the floorplan check of the project holds every pin of
the placed block to it, to the nanometre.

.. include:: pin_table.rst

3. Supplies and IR drop
=======================

The block's supply pins are its M7 straps, which run from south to north over the core. They
are listed below.

====== ====== ======= ============================ ================== ==========
Net    Layer  Straps  Centre x (um)                Width x length     Run
====== ====== ======= ============================ ================== ==========
VDD    M7     24      5.248 + 10 k, k = 0 to 23    0.544 x 149.328 um release3
VSS    M7     24      4.160 + 10 k, k = 0 to 23    0.544 x 149.328 um release3
====== ====== ======= ============================ ================== ==========

The straps run from y = 2.151 to 151.479 um. The chip grid must join every strap from M8.

The IR analysis assumes that the chip's M8 straps cross the block's straps every 20 um, and
feeds each rail only at those crossings. Each strap has seven feed points, at
y = 12.151 + 20 k um (k = 0 to 6), so each rail has 168. flow/pdn.tcl writes the points from
the straps of the grid database, and they are the power sources of the sign-off configuration
(signoff/cqi_engine.sources.toml). The grid stage of release3 wrote the same points as that
file. Sign-off's ir check puts the busy-window power of section 8 on the grid, fixes each rail
at its 168 points alone, and reports the worst static drop against the TT supply of 0.7 V. The
20 um pitch is an assumption, so the chip grid must give feed points at least as dense.
Sparser feed points raise the block's drop above the figures below.

The block's own drop is given below. The limit is 3% of the supply on each rail, and this is
the block's share of the rail's budget. The chip grid's drop, from the bumps to the M8
crossings, adds to the block's, so the chip's share must leave the block's 3%.

====== ====== ================ =================================================== ==========
Rail   Limit  Drop             Worst point                                         Run
====== ====== ================ =================================================== ==========
VDD    3%     1.25% (8.77 mV)  Clock buffer at (71.847, 78.03) um                  release3
VSS    3%     1.17% (8.22 mV)  Clock buffer at (71.847, 78.3) um                   release3
====== ====== ================ =================================================== ==========

The power behind these figures counts the SRAM macros at their stated figures, so the drop is
an estimate (section 11).

4. Clocks
=========

4.1 Definitions
---------------

The clocks are given below. The two clocks are asynchronous, and every crossing between them
is inside the block.

========== ========== ========== ======================== ===========================
Clock      ``func``   ``shift``  Uncertainty, setup/hold  Ports timed against it
========== ========== ========== ======================== ===========================
clk        0.889 ns   10 ns      27 ps / 8 ps             ``ch_*``, ``rpt_*``,
                                                          ``scan_*[0]`` to ``[14]``
ctl_clk    4.0 ns     10 ns      100 ps / 8 ps            ``reg_*``, ``scan_*[15]``
========== ========== ========== ======================== ===========================

Timing is signed off with derates of 5% on cells and nets, early and late, and of 10% on the
SRAM macros.

4.2 Insertion delay
-------------------

The port budgets of section 6 count from the mean clock arrival over all registers of the
port's clock. The chip's clock tree must therefore clock the block's neighbours at that mean,
and reach the block's clock pin earlier by the mean insertion delay below. The Liberty models
are written with the block's tree propagated and a source latency of 0, so their arcs already
contain the insertion delay.

The insertion delay from each clock pin to the clock pins of the registers and of the SRAMs is
given below, in ps. Each arrival lies midway between its early and late arrival under the
derates, as the port budgets count it. Clock gates are not counted as sinks.

========== ====== ========== ======= ======= ======= ======= ==========
Clock      Corner Sinks      Count   Min     Mean    Max     Run
========== ====== ========== ======= ======= ======= ======= ==========
clk        SS     Registers  12,175  439.2   490.6   575.7   release3
clk        SS     SRAMs      6       312.2   340.7   360.6   release3
ctl_clk    SS     Registers  572     145.0   149.7   154.8   release3
clk        FF     Registers  12,175  239.7   279.1   345.9   release3
clk        FF     SRAMs      6       166.9   186.3   196.4   release3
ctl_clk    FF     Registers  572     79.5    83.2    87.1    release3
========== ====== ========== ======= ======= ======= ======= ==========

scripts/clock_insertion.tcl read these figures from release3's final database and sign-off
parasitics, one corner a session, under the ``func`` constraints. Its register means equal
those of sign-off's clocks check, which also gives 355.0 ps for ``clk`` and 107.0 ps for
``ctl_clk`` at TT. The SRAM branches are clocked early on purpose, to give the SRAM inputs hold
margin (Mayenne-CQI design review, finding 5).

4.3 Slew and port-register skew
-------------------------------

The clock slew and the spread of the port registers about the mean arrival, from sign-off's
clocks check, are given below. The spread is the largest distance of a port register from
the mean, over SS, TT and FF.

=================================== ========== ============================================ ==========
Figure                              Limit      Measured                                     Run
=================================== ========== ============================================ ==========
Clock slew at register pins, TT     60 ps      37.0 ps, 0 of 12,747 pins over               release3
Port registers of ``clk``           44.45 ps   23.8 ps at SS (``flush``), 21.2 ps at TT,    release3
                                               22.7 ps at FF, 0 of 369 over
Port registers of ``ctl_clk``       200 ps     5.0 ps at SS, 0 of 521 over                  release3
=================================== ========== ============================================ ==========

5. Resets
=========

The resets are given below. Each enters only its own two-flop synchronizer of plain
flip-flops, and every register behind it has a synchronous reset.

============= ======= ========= ===================== ===================================
Port          Active  Domain    Synchronizer          Timing inside the block
============= ======= ========= ===================== ===================================
``rst_n``     Low     clk       ``u_rst_sync``        Asserted at the first ``clk`` edge
                                                      that samples it low, released two
                                                      ``clk`` edges after it rises
``ctl_rst_n`` Low     ctl_clk   ``u_ctl_rst_sync``    Asserted at the first ``ctl_clk``
                                                      edge that samples it low, released
                                                      two ``ctl_clk`` edges after it rises
============= ======= ========= ===================== ===================================

Both clocks must run while either reset is asserted. A reset pulse must last at least three
``ctl_clk`` cycles (12 ns). The two resets can be asserted in either order, together or alone.
Each domain's synchronized reset is passed into the other domain, and neither reset makes a
false event. ``reg_ack``, ``ch_tready`` and ``rpt_valid`` are each their register masked by the
synchronized reset of their domain (``ch_tready`` also by the flush of an ABORT), so they are
low from the first edge at which their domain is in reset. A report word transferred at that
first edge still counts for its pass. What a reset of one domain alone does is given in the
Mayenne-CQI interface specification, section 5.

Both reset inputs are asynchronous. The path from each to its synchronizer is bounded to one
period of its clock (889 ps and 4 ns) and has no hold check, so the chip can drive them from
any clock domain.

6. Port timing
==============

The port budgets are given below. They count from the mean clock arrival of the port's clock
over all its registers (section 4.2), and every port register lies within 5% of the period of
that mean (section 4.3). Each budget is the largest delay outside the block, and the same
figure serves inputs and outputs. The least delay is 0 on every port.

================= ================== ========== ========== ==================================
Ports             Clock              ``func``   ``shift``  Neighbour
================= ================== ========== ========== ==================================
``ch_*``          clk                355 ps     355 ps     Channel estimator, abutting on the
                                                           west
``rpt_*``         clk                445 ps     445 ps     CSI report formatter, east
``reg_*``         ctl_clk            1.8 ns     1.8 ns     Modem control, north
``scan_in[i]``,   clk (chains 0 to   444 ps     6.0 ns     Chip test controller
``scan_out[i]``   14), ctl_clk (15)
================= ================== ========== ========== ==================================

Each input is driven by the equivalent of ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF,
which is what the budgets assume. A weaker driver or a larger load must be paid for out of
the budget. The Liberty models leave the driving cell out, so that the chip's own drivers are
timed in its place.

``scan_en`` and ``test_mode`` are held constant in each mode and are not timed. ``test_mode``
is read by no cell inside the block and is kept for the chip's test controller.

7. Scan
=======

The block has full scan in 16 chains of SDFH flip-flops, stitched after the clock tree is
built. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
In ``func`` mode both are held at 0. Chains 0 to 14 run on ``clk`` and cover strips of the
die from west to east, and chain 15 runs on ``ctl_clk``.

The chains are given below, as the scan stage of release3 listed them. Their lengths equal
signoff12's.

======= ========== ======== ================ ================
Chain   Clock      Length   Input            Output
======= ========== ======== ================ ================
0       clk        812      ``scan_in[0]``   ``scan_out[0]``
1       clk        812      ``scan_in[1]``   ``scan_out[1]``
2       clk        811      ``scan_in[2]``   ``scan_out[2]``
3       clk        812      ``scan_in[3]``   ``scan_out[3]``
4       clk        812      ``scan_in[4]``   ``scan_out[4]``
5       clk        811      ``scan_in[5]``   ``scan_out[5]``
6       clk        812      ``scan_in[6]``   ``scan_out[6]``
7       clk        812      ``scan_in[7]``   ``scan_out[7]``
8       clk        811      ``scan_in[8]``   ``scan_out[8]``
9       clk        812      ``scan_in[9]``   ``scan_out[9]``
10      clk        812      ``scan_in[10]``  ``scan_out[10]``
11      clk        811      ``scan_in[11]``  ``scan_out[11]``
12      clk        812      ``scan_in[12]``  ``scan_out[12]``
13      clk        812      ``scan_in[13]``  ``scan_out[13]``
14      clk        811      ``scan_in[14]``  ``scan_out[14]``
15      ctl_clk    572      ``scan_in[15]``  ``scan_out[15]``
======= ========== ======== ================ ================

The chains hold 12,747 flip-flops, every register of the block. The scan stage writes
scan_chains.txt in the build folder, which names each flip-flop in shift order. A bit taken
in at one rising edge reaches ``scan_out[i]`` after as many more edges as the chain is long
less one. The SDFH flip-flop has only an inverted output, so every stage inverts, and a chain
of odd length returns its pattern inverted. Each ``scan_in`` enters through a buffer.

The project's shift check simulates the final netlist through all 16 chains at 100 MHz with
both clocks running together. In release3 it passed with no bit missed. Only shift is
constrained. Capture with ``scan_en`` at 0 is timed by the ``func`` constraints, and no test
patterns are delivered.

8. Power
========

The block's power at TT (0.7 V, 25 C) is given below. The busy window is the testbench's
full-rate workload of 273 tones and 12 hypotheses (483.2 to 47,425.9 ns of the run). The idle
window follows it (47,613.3 to 59,349.0 ns), with every unit clock gate closed.

================================ =========== ===================================== ==========
Figure                           Value       Source                                Run
================================ =========== ===================================== ==========
Busy, whole block                67.22 mW    Sign-off power check                  release3
Busy, SRAM macros                35.79 mW    Sign-off power check (estimate)       release3
Busy, clock network              9.90 mW     Sign-off power check                  release3
Busy, leakage                    0.89 mW     Sign-off power check                  release3
Busy, standard cells             27.93 mW    Idle-ratio check                      release3
Idle, standard cells             1.19 mW     Idle-ratio check                      release3
Idle, SRAM macros                0.77 mW     Idle-ratio check, by their Liberty    release3
                                             (estimate)
================================ =========== ===================================== ==========

Sign-off's power check counts the SRAM macros by their Liberty and by the stated 3.0 mW for
each 256x128 and 1.8 mW for the 256x64, so its figure is an estimate, and the chip should
budget from it. The idle-ratio check is the project's own (scripts/idle_ratio.py). It reads
the same windows from its own simulation of the final netlist with extracted parasitics.
Its busy standard-cell figure is 3.5 mW below what sign-off's check leaves for the standard
cells (31.43 mW), so the two figures are not interchangeable.

Between passes the unit clock gates are closed, and only the root of the ``clk`` tree, the
register port and the wake-up register of the ingress toggle. The wake-up latency of
``ch_tready`` while the ingress gate is closed is given in the Mayenne-CQI interface
specification, section 2.2.

9. Vt mix and idle ratio
========================

The block is handed over with the Vt mix and the idle ratio given below. Both come from the
project's own checks on the final views, scripts/vt_mix.py and scripts/idle_ratio.py.

=============================== ================ =================================== ==========
Figure                          Limit            Measured                            Run
=============================== ================ =================================== ==========
RVT cells                       At least 35%     42.10% (43,270 of 102,790)          release3
SLVT cells                      At most 25%      0.86% (879)                         release3
Idle over busy power, standard  At most 14%      4.25% (1.19 over 27.93 mW)          release3
cells, TT
=============================== ================ =================================== ==========

The remaining 57.05% of the cells (58,641) are LVT. Fill, decap and tap cells and the macros
are not counted.

10. Views
=========

``make handoff`` writes the views from the final database into build/handoff, after building
every flow stage that is missing or out of date. The views are listed below with the check
that each was given.

============================== ======================================== ====================================
File                           Contents                                 Check
============================== ======================================== ====================================
cqi_engine.gds                 Layout, streamed with the kit's layer    A copy of the final GDS, which
                               map and the cells' GDS                   sign-off's drc and lvs checks read
cqi_engine.lef                 Abstract with the outline, the signal    Read back against the GDS die and
                               pins on the die edges, the M7 supply     the port map (scripts/check_lef.py)
                               pins and the obstructions
cqi_engine_MODE_CORNER_early   Liberty models of each mode at SS and    Every arc compared with the block's
.lib, cqi_engine_MODE_CORNER   FF, as a pair of early and late files    own STA on sign-off parasitics
_late.lib                      (section 10.1)                           (scripts/try_liberty.py)
cqi_engine.v                   Final netlist with scan                  Written from the final database,
                                                                        as is final.v, on which sign-off
                                                                        ran gatesim and equiv
cqi_engine.spef                Extracted parasitics. The kit has one    None of its own. The Liberty models
                               set of extraction rules for all corners  are written from it
cqi_engine_MODE_CORNER.sdc     Standalone constraints of each mode at   Read by the block session of
                               SS and FF, with the units stated (ps,    scripts/try_liberty.py. Compared
                               fF). Each port budget refers to the      with the project's constraints by
                               register at that corner's mean clock     ``make sdc-compare``
                               arrival (``-reference_pin``)
============================== ======================================== ====================================

In release3 the LEF check passed with no miss. It found the die, the supply pins and every
signal pin's edge and layer as specified, and the scan pins of chains 0 to 14 within 4 um of the
centre of their strips, as the Mayenne-CQI specification (section 7, Floorplan) requires. The
pair of chain 7 stands at 124.140 and 124.332 um, 2.667 and 2.859 um from its strip's centre at
121.473 um.

10.1 Liberty models
-------------------

The block is modelled by eight Liberty files, one early and one late file for each mode and
corner. They are listed below.

================================ ====== ====== ===================================
File                             Mode   Corner Loaded with
================================ ====== ====== ===================================
cqi_engine_func_ss_early.lib     func   SS     ``read_liberty -corner ss -min``
cqi_engine_func_ss_late.lib      func   SS     ``read_liberty -corner ss -max``
cqi_engine_func_ff_early.lib     func   FF     ``read_liberty -corner ff -min``
cqi_engine_func_ff_late.lib      func   FF     ``read_liberty -corner ff -max``
cqi_engine_shift_ss_early.lib    shift  SS     ``read_liberty -corner ss -min``
cqi_engine_shift_ss_late.lib     shift  SS     ``read_liberty -corner ss -max``
cqi_engine_shift_ff_early.lib    shift  FF     ``read_liberty -corner ff -min``
cqi_engine_shift_ff_late.lib     shift  FF     ``read_liberty -corner ff -max``
================================ ====== ====== ===================================

Both files of a pair must be loaded, the early one for the min (early) analysis and the late one
for the max (late) analysis. The two hold the same cell ``cqi_engine`` with the same pins and arcs
and differ only in their values, so a timer pairs them arc by arc. A single file read for both
analyses is optimistic: the late file alone gives the latest clock-to-output to hold checks.

Each pair is written from the final database and the hand-off SPEF by flow/timing_model.tcl, in
an STA session that loads the constraints of one mode and the libraries of one corner. Every
figure is measured with the block's own STA over a grid of clock transition, input transition
and output load, with the clock tree propagated. The arcs are given below.

======================== ======================================== ========================================
Arc                      Early file                               Late file
======================== ======================================== ========================================
Clock to output          Earliest arrival at the output after     Latest arrival at the output after the
(``rising_edge``)        the clock edge at the block's clock pin  clock edge at the block's clock pin
Output transition        Least transition at the output           Greatest transition at the output
Setup (``setup_rising``) Worst setup requirement at the input     Same as the early file
Hold (``hold_rising``)   Worst hold requirement at the input      Same as the early file
Input capacitance        Least capacitance of the port net, pins  Greatest capacitance of the port net
                         and wire
======================== ======================================== ========================================

The tables are indexed by the transition at the clock pin (5, 20, 80 and 160 ps) and by the
output load (1, 2.5, 5, 10, 20 and 40 fF) or the transition at the input (5, 10, 20, 40, 80 and
160 ps). The
pins carry the last value of each axis as ``max_capacitance`` and ``max_transition``, and the chip
must keep within them. Setup and hold are given separately for a rising and a falling input.

The models were tried in release3 as a chip would load them (``make handoff-check``): a wrapper
with the early file read with ``-min`` and the late file with ``-max``, the block's own drivers,
loads and derates on its ports and a derate of 1.0 on the model cell, against the block's own
STA on its netlist and the sign-off parasitics of the corner. An arc fails when it is optimistic
by more than 2 ps: a clock-to-output min arc later than the block, a max arc earlier, or a setup
or hold requirement smaller than the block's. The results are given below.

============ ========== ========= ====================== ====================== ==========
Mode         Corner     Arcs      Optimistic at most     Pessimistic at most    Run
============ ========== ========= ====================== ====================== ==========
``func``     SS         580       0.0 ps                 39.5 ps                release3
``func``     FF         580       0.0 ps                 16.8 ps                release3
``shift``    SS         580       0.0 ps                 39.5 ps                release3
``shift``    FF         580       0.0 ps                 16.8 ps                release3
============ ========== ========= ====================== ====================== ==========

The largest pessimism is on the hold requirement of ``reg_*`` inputs (``reg_addr[4]`` at SS,
``reg_wdata[31]`` at FF). At SS the setup of ``ch_tdata`` inputs and the earliest clock-to-output
of ``ch_tready`` follow within 2 ps. The early file gives each input pin its pin capacitance alone
and the late file pins and wire, so that neither file is optimistic for a driver stronger or
weaker than ``BUFx2_ASAP7_75t_R``. With one edited arc (``ch_tready``, clock-to-output rise in the
late SS file, 20 ps less at 80 and 160 ps of clock transition and 5 fF), the check failed in run
views2 with ``optimistic by 4.9 ps (model 816.3, block 821.2)``.

10.2 Derates in the models
--------------------------

The arcs already contain the block's sign-off derates: 0.95 early and 1.05 late on the cells and
nets of the block, and 0.90 early and 1.10 late on the SRAM macros. Clock to output counts the
late clock path and the late data path for the late file, and the early ones for the early file.
Setup counts the late data path against the early capture clock, and hold the early data path
against the late capture clock. Setup and hold times of the flip-flops are not derated, as in the
block's own constraints.

The chip must therefore not derate the block's arcs again. A derate set on the model's cell takes
precedence over a global one, so in OpenSTA the chip excludes the block with::

    set blocks [get_lib_cells {cqi_engine_func_ss_early/cqi_engine cqi_engine_func_ss_late/cqi_engine}]
    set_timing_derate -early 1.0 -cell_delay $blocks
    set_timing_derate -late  1.0 -cell_delay $blocks
    set_timing_derate -early 1.0 -cell_check $blocks
    set_timing_derate -late  1.0 -cell_check $blocks

The chip's own derates still apply to its nets into and out of the block. Clock uncertainty and
source latency are not in the arcs, and the chip applies its own. Because the block's clock tree
is inside the arcs, the chip cannot remove clock reconvergence pessimism inside the block.

10.3 What the models hold
-------------------------

Every signal input that the block times against a clock has a setup and a hold arc, and every
output a clock-to-output arc, in each mode. The ports that have no arc are listed below.

=========================== ====== ==========================================================
Ports                       Mode   Reason
=========================== ====== ==========================================================
``rst_n``, ``ctl_rst_n``    Both   Asynchronous. The path to each synchronizer is bounded
                                   inside the block by set_max_delay (section 5)
``scan_en``, ``test_mode``  Both   Held constant by case analysis in each mode
=========================== ====== ==========================================================

No input reaches an output without passing a register, in either mode, so the models have no
combinational arc. flow/timing_model.tcl stops with an error if such a path appears. Paths from
an input to registers of the other clock are bounded inside the block by set_max_delay and have
no arc. The models hold no power, noise or current-source data.

In the ``shift`` mode the clock gates are held open by ``scan_en`` through their SE inputs, so
every register is clocked. With SE held at 1, OpenSTA keeps only the falling-edge arc of each
ICGx1 gate (the gate's conditional arc, whose condition is then always true, disables the
unconditional one that carries the rising edge), so every register behind a gate, the report
outputs among them, would have no clock. In the block's own STA on the committed shift
constraints, ``scan_out[3]`` has no hold path, and only 125 of the 12,175 ``clk`` register clock
pins see their active edge (run shift1). The sign-off command times these registers itself: its
shift report shows the rising edge through ``u_cg_factor.u_icg`` and refers the port budgets to a
register behind a gate (run shift1).

The handed-off shift constraints declare the gates' SE pins don't-care (set_logic_dc) before the
committed file is read. This keeps the unconditional arc, so the gated registers and the report
outputs are timed there and in the shift models, and each port budget refers to the register
nearest the mean arrival of every register that the mode clocks, as in sign-off. Each SE pin then
stands as an unconstrained endpoint, because ``scan_en`` is constant in the mode, and OpenSTA
warns once a pin (STA-1521) that the propagated value differs from the don't-care.

Release 1.2's shift file declared the don't-care only after the committed file was read. Its
``clk`` budgets therefore counted from ``pass_busy``, a register 39 ps after the mean at FF, and
the outputs' hold requirements rose by as much. The block's STA then showed hold misses at four
``scan_out`` ports, down to -7.2 ps at ``scan_out[3]``, that the circuit does not have. A chip that
took release 1.2's shift SDC should replace it. The shift-mode hold of the final views by path
group is given below, for the hand-off constraints of release 1.2 and of release 1.3 and for the
sign-off command, on the same database and parasitics (run shift1; release 1.3's run release5 gave
the same figures).

================ ======= ================= ================= =================
Path group       Corner  Release 1.2 (ps)  Release 1.3 (ps)  Sign-off (ps)
================ ======= ================= ================= =================
``clk``          FF      -7.2              +2.7              +2.7
``ctl_clk``      FF      +14.8             +14.8             +14.8
``clk``          SS      +12.7             +12.7             +12.7
``ctl_clk``      SS      +39.6             +39.6             +39.6
================ ======= ================= ================= =================

The block's hold repair runs with ``scan_en`` left free and the func budgets on the scan ports,
which count from the same mean with the same minimum output delay of 0. It therefore saw
``scan_out[3]`` with +32.7 ps of hold at FF and had nothing to repair. A later base build could
also read the shift port budgets into the repair stage, with the don't-care declared first, so
that each mode's budgets are repaired. On this database that adds no repair.

11. Estimates
=============

The pin spans of section 2 are those of release 1.0. Spans chosen from the data flow (the
channel bits level with the ring memories' write-data pins, the report bits beside the quantizer)
missed setup at global route by 44.7 ps at best, in three attempts (runs pins1 to pins3), and
are not taken. A neighbour that needs other spans must expect the block to be closed again.

The SRAM macros have a typical-only Liberty view. Timing through them carries a derate of
10%, early and late, in place of the 5% of the standard cells. Every timing figure of a path
that starts or ends at an SRAM is therefore an estimate, and so is every arc of the Liberty
models that rests on such a path. The SRAM power of section 8, and the IR drop of section 3
that follows from it, are estimates too.

12. Engineering changes
=======================

12.1 Revision 3
---------------

Revision 3 is laid out by the flow from synthesis to GDS and carries no functional ECO. Its
ports and register map are those of revision 2, and its behaviour at the ports is given in the
Mayenne-CQI interface specification, which lists the differences a driver sees between
revisions in section 1. Its outline, 242.946 x 153.630 um, and every pin are those of release
1.3; the chip takes revision 3's views again.

The scripts that made revision 2 as an all-layer ECO on the routed database of release 1.1
(eco/revision2.patch, scripts/eco_cone.py, flow/eco_logic.tcl and its configuration
signoff/cqi_engine_eco1.toml) run at commit 734e953 and are kept as the model for a change
asked for as an ECO. flow/eco_route.tcl, which reroutes only the changed nets, also serves the
buffer and resize edits of ``make eco-edits``.

12.2 Metal-only changes
-----------------------

A metal-only change alters the metal and via layers alone and leaves the base layers as they
are. It needs spare cells, or gate-array filler cells, placed with the base and tied off, which
a later change reconnects in metal and vias. The block holds neither, so every change made to
it so far has been all-layer. A future base could carry a spare-cell set of a few NAND, NOR,
inverter, flip-flop and buffer cells in each region, with their inputs tied, at a small cost in
area.
