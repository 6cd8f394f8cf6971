==================================
synth1: first synthesis, LANES = 2
==================================

The whole RTL was synthesized by ORFS at 889 ps at the slow corner, with the flat
netlist, the empty adder map and inferred clock gates (commit 145dc4c).

::

    84634 1.88E+04 cells
    13008 3.79E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\cqi_engine': 18830.040740
    inferred clock gates: 135

The figure is 69% above the 50,000 cells of the plan and below the 100,000 cells that the
limits plan for. LANES stays at 2. LANES = 1 would take 104,832 cycles a pass against the
52,875-cycle limit, and LANES = 3 does not fit the 16-cycle factor loop, so neither is open.
The excess comes from the multipliers. A two-stage 18x18 multiplier maps to about 1,840
cells, and the factor unit alone has ten. The Gram former is about 18,700 cells, and the
quantizer's eight 16x11 multipliers about 6,000.

The cell area is 11,105 um2 and the macros 7,725 um2, so the core at 54% is 237.2 x
148.2 um.
