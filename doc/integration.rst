===============================
Mayenne-CQI integration notes
===============================

1. Hand-off
===========

The block is delivered as one flat hard macro, ``cqi_engine``. The views are built by
``make handoff``, which first builds every flow stage that is missing or out of date, and are
listed below. Each Liberty view is written in an OpenROAD session of its own, with only its
corner loaded, from constraints without the block's own driving cells.

============================== ===================================================
View                           Contents
============================== ===================================================
GDS                            Layout streamed with the kit's layer map
LEF                            Abstract with pins on the die edges and M7 supply pins
Liberty, SS and FF             Timing views, one written per corner
Verilog                        Final netlist, scan inserted
SPEF                           Extracted parasitics; the kit has one set of
                               extraction rules, which serves both corners
SDC                            Constraints for ``func`` and ``shift``
============================== ===================================================

Figures that rest on the SRAM macros use their typical-only Liberty with a 10% derate, so
they are estimates.

The block is signed off on these views (run signoff9). The compute clock's port registers
arrive within 39.0 ps of the mean clock arrival of all its registers at SS (last_sent, the
furthest), against the 44.45 ps that the port budgets below assume, and clock slew is 45.6 ps
at TT for 60. Figures from the sign-off run's clocks check, run signoff9.

2. Clocks and resets
====================

Both clocks must run while either reset is asserted, because the reset synchronizers and
every register use synchronous resets. A reset pulse must last at least three ``ctl_clk``
cycles (12 ns). The two resets can be asserted in any order and alone. ``clk`` and
``ctl_clk`` are asynchronous, and every crossing is inside the block.

In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
In ``func`` mode both must be held at 0.

3. Port timing
==============

The block's port budgets are given below. Delays count from the mean arrival of the
block's clock over all its registers; the port registers lie within 5% of the period of it.

============== ================ ================ ============================================
Interface      Input delay      Output delay     Neighbour
============== ================ ================ ============================================
``ch_*``       355 ps           355 ps           Channel estimator, abutting on the west
``rpt_*``      445 ps           445 ps           CSI report formatter, east
``reg_*``      1.8 ns           1.8 ns           Modem control, north
``scan_*``     444 ps           444 ps           Chip test controller (``scan_in[15]`` and
                                                 ``scan_out[15]`` on ``ctl_clk``)
============== ================ ================ ============================================

Each input is driven by the equivalent of ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF.

4. Power
========

The block's supply pins are M7 straps. M8 and M9 belong to the chip grid. The static IR
drop limit of 3% per rail is analysed with feed points on the M7 straps at a 20 um pitch,
where the chip's M8 straps are assumed to cross. This pitch is an assumption, and the chip
grid must give feed points at least as dense. The drop at the chip level adds to the
block's, so the chip's share must leave the block's 3%.

The SRAM macros are counted at 3.0 mW for each 256x128 and 1.8 mW for the 256x64.

5. Idle behaviour
=================

Between passes the unit clock gates are closed and only the root of the ``clk`` tree, the
register port and the wake-up register of the ingress toggle. The block accepts a channel
beat two cycles after ``ch_tvalid`` rises while its ingress gate is closed.
