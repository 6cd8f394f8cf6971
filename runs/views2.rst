======================================================
views2: release2's hand-off views as a chip takes them
======================================================

``make handoff NUM_CORES=5`` and then ``make handoff-check NUM_CORES=6`` in release2's checkout
(commit 7aa9b5f), on its final database and its sign-off run's parasitics. make handoff wrote the
GDS, LEF, netlist and SPEF (extracted without ``-lef_res``, as sign-off extracts), the
stand-alone SDC of each mode, and the early and late Liberty models of each mode at SS and FF,
each mode and corner in a session of its own, in 26 min.

1. Liberty models
=================

scripts/try_liberty.py loads each pair in a wrapper as a chip would (early file ``-min``, late
file ``-max``, the block's drivers, loads and derates on the ports, a derate of 1.0 on the model
cell) and times every signal port against the block's own STA on the netlist and the corner's
sign-off SPEF. ``rst_n`` and ``ctl_rst_n`` have no arc: both are asynchronous and bounded inside
the block by set_max_delay alone, and the script lists them.

=========== ======= ========== ===================== ====================== ===========
Mode        Corner  Arcs       Optimistic at most    Pessimistic at most    Verdict
=========== ======= ========== ===================== ====================== ===========
func        SS      580        0.0 ps                39.7 ps                PASS
func        FF      580        0.0 ps                15.2 ps                PASS
shift       SS      580        0.0 ps                39.7 ps                PASS
shift       FF      580        0.0 ps                15.2 ps                PASS
=========== ======= ========== ===================== ====================== ===========

In 1.0 the four arcs named against the models were, at SS, ``ch_tready`` clock-to-output max
779.7 ps against 881.3, ``scan_out[0]`` 572.7 against 659.0, ``ch_tvalid`` hold 316.3 against
399.3 and ``reg_ack`` 289.0 against 345.3, and at FF ``ch_tready`` min 450.8 against 322.0. The
causes, shown on a development database by removing one factor at a time from the block STA,
were the single table that write_timing_model writes for both the min and the max
clock-to-output, the derates that it sets aside, and the driving cells that the old model
session and wrapper left out. flow/timing_model.tcl now measures each arc with the block's own
STA over a grid of clock transition, input transition and output load, with the derates kept.

The check was seen to fail on a copy of the SS late file of ``func`` in which two values of
``ch_tready``'s clock-to-output rise (80 and 160 ps of clock transition at 5 fF) were lowered by
20 ps::

    ch_tready        clock-to-output max (clk rise)               816.3     821.2     -4.9  FAIL
    FAIL ch_tready: clock-to-output max (clk rise) optimistic by 4.9 ps (model 816.3, block 821.2)
    try_liberty: func SS: 1 failures
    exit 1

A development trial of the same script failed, as it should, on a file with the ``reg_ack``
timing group removed (``clock-to-output max (ctl_clk rise) missing from the model``).

2. Shift mode
=============

With the committed shift constraints, OpenSTA passed only the falling edge through each clock
gate, since SE is held at 1: ``report_checks -to rpt_valid`` gave ``No paths found.``, 697 of
12,753 register clock pins saw their active edge, and a first shift model, on a development
database, had no arc on 210 ports (ch_tdata, ch_tuser, ch_tlast, every rpt port and the ports of
chains 0 to 14). The
handed-off shift SDC now sets the gates' SE pins don't-care, and the shift models have an arc on
every port but the resets. The sign-off command times the gated registers in shift on its own,
so constraints/shift.sdc is unchanged: the same line there left the 133 SE pins as unconstrained
endpoints, which sign-off's constrained check failed (``endpoints/shift: 133 endpoints are
unconstrained``, on an early run of the pins1 database).

3. LEF
======

scripts/check_lef.py found the die (242.946 x 153.630 um), the 24 VDD and 24 VSS shapes on M7 and
every signal pin on its edge and layer (147 west on M4, 35 east on M4, 114 north on M5), and
failed on two pins::

    FAIL scan_in[7]: at x = 113.484 um, 7.989 um from its strip's centre
    FAIL scan_out[7]: at x = 113.676 um, 7.797 um from its strip's centre
    LEF CHECK FAIL: 2 misses

The Mayenne-CQI specification (section 7, Floorplan) keeps each chain's pair within 4 um of its
strip's centre. Chain 7's centre falls inside the north group of the fixed pin order, and the
rule of flow/floorplan.tcl puts the pair 2 um west of the group. Just east of the group it would
stand within 2.9 um. The move needs the floorplan, and so every stage, again; it was not made.
make handoff-check therefore ended with status 2.

4. Not checked
==============

The stand-alone SDC was read by the block session of try_liberty.py only, and not compared again
with the committed constraints as in views1. The models were read by OpenSTA alone. They carry
no power data.
