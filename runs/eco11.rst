======================================================================
eco11: revision 2 as a functional ECO on release 1.1's final database
======================================================================

Revision 2 changes the next state of three registers: the pass controller's setup check
(``u_pass.fields_valid``, which now also tests SIGMA2 against 0) and bits 0 and 1 of the register
read data (``reg_rdata``, whose ID word is now 32'h4351_4902). The patched RTL was synthesized
with the base's settings, and the ECO stage put the fan-in cones of those three register inputs
onto a copy of release 1.1's final database. This record gives the trial on release3's database,
the fault that its sign-off timing found, the fix, and the stage as release4 ran it.

1. Cones
========

Synthesis maps the whole flat netlist anew, so a structural comparison of the two netlists (each
register input's fan-in cone by cell type and pin, back to registers and ports) found 3,440
register inputs that differ and a 4,558-cell cone, although the change alters three of them.
The stage therefore copies only the cones of the registers listed in eco/registers.txt, and the
sign-off equivalence check proves every other register of the ECO's netlist equal to the new
synthesis. scripts/eco_cone.py checks that each listed cone does differ.

The new cones hold 217 cells and read 148 register outputs and 11 input ports. In the base's
final netlist the old cones hold 257 cells, of which 114 drove only the changed registers and
were swept.

2. First trial
==============

flow/eco_logic.tcl on release3's final database, at six threads (the stage as of commit
bddb68d): 114 cells swept, 217 placed (largest move from its target 2.64 um, no start cell
moved), 454 changed nets. The router ended with 0 markers after four passes (1,038, 102, 87, 0)
and rewired 136 untouched neighbours, 31.5 min at 32.3 GB. The stage then stopped, because it
counted the rewired neighbours as a failure. They are now listed and counted as rerouted.

Sign-off on that database (timing, logic and frozen groups) passed slack in every mode and
corner, equivalence (6 of 6, 100 s), structure, crossings and the frozen ports, pins, outline
and clock tree, but failed two items::

    fail slew/func/SS: 64 pins over; worst place17592/A 0.3764 ns (at most 0.32), _112243_/A 0.3763 ns (at most 0.32)
    fail placement: 114 changes: _088844_ (removed), _088846_ (removed), ... and 109 more

The slew misses lay on the nets of ``reg_addr[1]``, which gained 51 loads from the read-data
cones, and of ``reg_addr[0]`` (15 loads). The placement item lists the swept cells.

3. Fix
======

A register or port net that gains more than four loads now drives them through a BUFx4f placed
among them, so its old loads see one more pin. That gives eight buffers (``reg_addr[0]`` to
``reg_addr[3]`` and ``num_hyp[0]`` to ``num_hyp[3]``). The swept cells stand in the frozen
table's except list, which ``make eco1-removed`` writes from the stage's list.

4. Release4's ECO stage
=======================

The stage as ``make eco1`` ran it in release4 (commit 4c2706b, eight threads), on the base
database that release4 rebuilt (its final DEF and netlist are byte-identical to release3's):

================================ ========= =========
Figure                           Trial     Release4
================================ ========= =========
Cells swept                      114       114
Cells added                      217       225
Changed nets                     454       462
Neighbours rewired by the router 136       126
Router passes (markers)          1,038 to 0 in 4 1,029 to 0 in 4
Start cells moved                0         0
Wall time                        31.5 min  26.2 min
Peak memory                      32.3 GB   33.1 GB
================================ ========= =========

The stage's own timing on the extracted result gave worst setup +23.8 ps and tns 0, with
setup and hold at the three changed inputs of +217.6 and +30.5 ps (``fields_valid``) and about
+1484 and +42 ps (``reg_rdata[0]``, ``reg_rdata[1]``).

5. Ceilings
===========

The ECO configuration bounds the frozen figures by the cones. The table gives each bound and
its source.

=============== ======= ======================================================================
Figure          Ceiling Source
=============== ======= ======================================================================
cells_moved     0       every start cell is locked
cells_added     376     217 cone cells and at most one fanout buffer on each of the 159 nets read
cells_removed   257     the old cones in the base's final netlist
nets_rerouted   927     376 nets of the new cones, 159 fanout nets, 392 nets of the old cones
=============== ======= ======================================================================

Not checked here: the router's rewiring of untouched neighbours is bounded only by the net
ceiling, and the stage's guide pruning keeps the guides of nets within 20 um of a new cell, so a
neighbour farther away could not be rerouted well.
