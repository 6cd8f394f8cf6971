=================================================
synth2: arithmetic operators wrapped for ABC
=================================================

place1 and place2 showed that the worst paths after placement are 27- and 36-bit final
adds that ABC maps as ripple chains of majority cells. ABC's area recovery relaxes every
path that its own delay estimate, which has no wires, still places within the period, and a
prefix adder is then rebuilt as a chain. With ``SYNTH_WRAPPED_OPERATORS = 1`` ORFS maps each
arithmetic operator in a module of its own (Kogge-Stone adders first), so that ABC sees each
adder alone. ORFS's database step then needs ``OPENROAD_HIERARCHICAL = 1``. The own flow
still links the netlist flat.

The same RTL (commit efe3d8f) was synthesized both ways and taken through the flow to global
placement with ``repair_design`` and no setup repair. The figures below are before timing
repair.

==================== ================ ================ ===============
Synthesis            Cells            WNS at SS        TNS at SS
==================== ================ ================ ===============
Flat ABC (ci1)       84,506           -115.8 ps        -89,543 ps
Wrapped operators    84,404           -57.5 ps         -12,894 ps
==================== ================ ================ ===============

::

    floorplan rc=0 seconds=30
    gplace rc=0 seconds=1260
    worst slack max -57.5
    tns max -12894.3
    Design area 20944 um^2 59% utilization.

The total negative slack falls by a factor of seven for 1.8% more area, and synthesis takes
15 minutes in place of 10. The CI chain then ran with the setting from a clean clone with an
empty HOME (ci2): it passed in 67 minutes and gave the same global-placement figures, so the
setting is now part of the flow.
