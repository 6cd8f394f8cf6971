=====================================================================
eco10: the router's markers on routed clock nets, and a clean ECO pass
=====================================================================

Eco8 and eco9 (runs/eco4.rst) found 966 Metal Spacing markers whenever the detailed router read
back a routed database, although the route stage had ended with none on the same wires. This
record gives the cause, the change to flow/eco_edits.tcl, and the stage's first clean run on
release3's final database.

1. Cause
========

Nets under a non-default rule (the tree's double spacing) are routed with their pin vias
tapered to the LEF rules, and the DEF writes those vias as ``TAPER VIA12`` and
``TAPER VIA23``. A wire read back from the database loses the taper marking, while its shapes
stay the same. The router then holds those vias to the rule's 36 nm spacing against the rails
and cell pins, which stand 18 nm away. In OpenROAD's source the database reader skips the rule
entries of a wire, and the writer leaves them off tapered shapes only. This was read, not
built.

The trials ran on the ORFS gcd block on asap7, at two threads, one change each. Its own route
ended with no marker.

======= ============================================== =============================================
Trial   Router pass on the routed database             Result
======= ============================================== =============================================
t1      Fill removed, rules kept                       4 M1 spacing markers, all on
                                                       ``clknet_0_clk`` at tapered VIA12 vias
t2      Fill removed, rules cleared                    0 markers
t3      Fill kept, rules kept                          The same 4
t6      Database written and read back                 Shapes identical, taper marking gone
t8      As t1, 64 iterations                           4, 4, 4, then 0, with 5 untouched nets
                                                       rewired
t10     Rules cleared, a short placed on a clock via   4 Short markers, one on ``clknet_0_clk``
======= ============================================== =============================================

T10 shows that a pass with the rules cleared still reports a real conflict on a clock wire.
On the full block, each of eco8's 966 markers has one of the 333 nets with a rule among its
sources. 707 touch a tapered via and all 966 lie within 10 nm of one. None touches an
untapered shape of its net.

2. Change
=========

Before the detailed route, flow/eco_edits.tcl now clears the rule of every net with one that
the edits do not reroute, and keeps a copy of its wire. The router then holds those nets to the
LEF spacing, as sign-off does. After the route each net gets its rule back, and its own wire,
with the taper marking, wherever the router left its shapes unchanged. Nets that the edits
reroute keep their rule. On gcd the stage then reported 0 markers in the first pass, and
437 of 437 untouched nets kept their wires (433 before the change).

3. Full block
=============

``make eco-edits NUM_CORES=6`` ran with the five listed hold buffers of tests/cases/eco_hold5.txt
on release3's final database, under a 37 GB guard, as in eco7. The router's lines::

    untouched nets routed under the LEF rules instead of their own: 333
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0267] cpu time = 00:54:39, elapsed time = 00:09:53, memory = 29346.77 (MB), peak = 30893.09 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    nets with their rule and own wire restored: 333
    detailed route violations: 0
    antenna violations after detailed route: 0
    untouched nets that kept their wires: 102469 of 102469

The first pass left three shorts (two on M2, one on M3), which the second cleared. The table
below compares the stage's figures with eco7's, on extractions with the platform's rules at FF
for hold and SS for setup.

================================  ===================  ===================
Figure                            eco7                 eco10
================================  ===================  ===================
Router passes                     2, stopped           2
Markers after the last pass       966                  0
Untouched nets keeping wires      102,136 of 102,469   102,469 of 102,469
Nets rerouted                     10 + 333             10
Listed endpoints' hold (ps)       +29.9 to +46.1       +29.9 to +46.1
Worst hold, whole design (ps)     5.4                  5.4
Worst setup, whole design (ps)    23.9                 23.9
Wall time                         about 35 min         31 min
Peak resident memory              33.5 GB              31.8 GB
Stage status                      1                    0
================================  ===================  ===================

4. Not checked
==============

* The stage's database was not taken to sign-off. No ECO sign-off configuration with a
  [frozen] table exists yet, and release3's views stand.
* During the pass new wires keep only the LEF spacing from untouched clock wires. An untouched
  net with a rule that the router rips up is rerouted at LEF spacing, and the stage lists it in
  wires_changed.txt. None was in eco10.
* The DRT-1231 retry path, and a held net whose shapes the router changes, were not reached.
* A resize to the same master still reroutes the cell's nets (seen on gcd), so a Vt swap by
  this stage would not keep those wires as eco3 expected.
