=========================================================
pins1 to pins5: a fixed pin order, judged at global route
=========================================================

Release 1.0 left the order of the ``ch_*``, ``rpt_*`` and ``reg_*`` bits to the pin placer.
flow/floorplan.tcl now places every signal pin by rule with place_pin, finding the ports by
query, and stops if any signal port is left without a place. scripts/pin_table.tcl writes the
table of the integration notes (doc/pin_table.rst) from the floorplan database, and
scripts/check_floorplan.tcl holds every signal pin of the placed block to that table: edge,
layer and offset along the edge, to 0.5 nm.

Each run below went from the floorplan (pins1, pins4) or from the tree stage (pins2, pins3) to
global route with ``make groute NUM_CORES=10``, on synthesis of this session (83,967 cells, as
before). base10 is the flow of commit 2b07a60 run the same way, in a worktree: it repeats
route7 exactly (repair -26.0 ps and 4,571 hold buffers, global route +9.7 ps and +15.0 ps).
Port-register offsets below are taken on global-route parasitics, by a scratch script, from the
mean clock arrival of all the clock's registers at SS (the sign-off reference); on base10 this
estimate reads 51.8 ps where sign-off read 39.0 ps on the same layout (signoff12).

1. Spans from the data flow
===========================

pins1 placed ``ch_tdata[i]`` level with ``wd_in[i]`` of the ring memories, at their pin pitch of
0.288 um (y 41.4 to 83.4 um with tag and handshake), the report stream centred on the logic band
above the macro row (y 113.9 to 123.7 um), and the register port centred on the north edge. The
placed picture (runs/pins1_placed.png) shows the ingress registers along the channel pins and
the egress beside the report pins.

At global route setup missed by 44.7 ps. The worst paths run from ``flush`` to the enables of
two clock gates (``u_ingress.u_cg_ingress`` -44.6 ps, ``u_cg_factor`` -35.3 ps), through six hold
buffers at flush's output. The port registers' own mean, at which the tree and repair stages
aim their taps, lay 39 ps before the mean of all registers (21.7 ps on route7), since the
ingress registers now sat 15 ps early on average. The repair stage tapped ``flush`` 31 ps toward
that mean (port tap ``flush$_SDFF_PP0___port_tap_2``), which made its chain neighbour
(``u_pass.fields_valid``, 92 ps later at FF) and its functional loads miss hold. The hold
buffers then stood on the gate-enable path, whose capture clock is the gate's own, some 380 ps
before the registers'.

pins2 aimed the tree and repair stages at the mean of all registers (the change of route8,
ported to the folded procedures; the patch is kept outside the repository). Port registers came
within 23.2 ps of that mean, but setup missed by 50.4 ps: ``flush`` still took four hold buffers,
and 40 report registers missed by up to 41.7 ps from ``rpt_ready`` behind four hold buffers.

pins3 kept the aim of 1.0 and left unmoved every port register in the fan-in of a clock-gate
enable (144 registers, ``flush``, ``rst``, ``wake``, ``rpt_valid`` and the egress counters among
them). Setup missed by 95.0 ps: the egress registers, no longer tapped, stood early, and the
paths from ``rpt_ready`` missed.

2. Spans of release 1.0
=======================

pins4 keeps the spans and pitch that the pin placer gave release 1.0 (west y 74.892 to 88.908,
east y 75.180 to 78.444, north group from x 115.596, all at 0.096 um) with the bits in a fixed
order, and the flow of 1.0. Setup met after the global-route setup pass (+10.1 ps), but the hold
pass, which was allowed to break setup, put two buffers on ``rpt_ready`` and ended at -12.9 ps
on the report registers. pins5 is pins4 with that hold pass made to keep setup (flow/groute.tcl,
commit dea9f9d): it inserted the same 172 buffers, held hold at +15.0 ps, and ended at -0.3 ps
after the incremental route and legalisation that follow it.

3. Results
==========

The figures at global route are given below, in ps.

======== ======================== ========== ======== ======== ======== ========= ===================
Run      Change                   Repair     Hold     Setup    TNS      Overflow  Port registers, SS
                                  setup      buffers  groute   groute             (from the mean)
======== ======================== ========== ======== ======== ======== ========= ===================
route7   1.0 (placer's pins)      -26.0      4,571    +9.7     0        0         not measured
base10   2b07a60, same flow       -26.0      4,571    +9.7     0        0         51.8, 11 over
pins1    data-flow spans          -109.0     5,307    -44.7    -83.7    0         62.8, 12 over
pins2    pins1, aim at all regs   -97.7      5,357    -50.4    -1,335.5 0         23.2, 0 over
pins3    pins1, gate drivers kept -63.8      5,314    -95.0    -2,951.6 0         52.2, 4 over
pins4    1.0 spans, fixed order   -51.6      4,532    -12.9    -262.4   0         33.3, 0 over
pins5    pins4, hold keeps setup  -51.6      4,532    -0.3     -0.3     0         33.3, 0 over
======== ======================== ========== ======== ======== ======== ========= ===================

Hold at global route was +11.8 to +15.0 ps in every run. pins1 to pins3 also put 14 hold buffers
on inputs of u_fac1; pins4 and pins5, like 1.0, put none on an SRAM input. Both pin orders
passed the floorplan check, and each check failed on a copy of its global-placement database
with ``ch_tdata[5]`` and ``ch_tdata[6]`` swapped (tests/floorplan/swap_pins.tcl)::

    FAIL port ch_tdata[5] at 75.468 um along the west edge, stated 75.372 um
    FAIL port ch_tdata[6] at 75.372 um along the west edge, stated 75.468 um
    check_floorplan: 2 failures
    exit 1

4. Decision
===========

Release 1.1 takes pins5: the fixed order at 1.0's spans, and the global-route hold pass that
keeps setup. Spans chosen from the data flow missed setup at global route in three attempts with
different causes addressed (pins1 to pins3), best -44.7 ps, and stay open. Each failure came
from the clock taps of port registers and the hold buffers that followed them, not from the
wires to the pins, so a data-flow span needs the tree and repair stages to treat gate-enable
registers and the report registers together first. pins5 was not carried through detailed
route on its own: release2 (a clean rebuild) is its routed run.
