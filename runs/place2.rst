============================================
place2: placement with scan flip-flops
============================================

The scan swap and placement scripts, as committed in 0d48093 before the split, placed the
netlist of the first synthesis (synth1) with every flip-flop swapped for its SDFH scan twin.
Clocks are ideal.

::

    [INFO RSZ-0094] Found 1773 endpoints with setup violations.
    final | 0 | 3122 | 256 | 46 | 260 | +0.3% | -39.339 | -7845.4 | -2266.4 | 488 | ...
    [INFO RSZ-0051] Resized 3122 instances: 716 up, 0 up match, 0 down, 2406 VT
    worst slack max -39.5
    worst slack min -12.3
    tns max -2412.2
    Design area 20639 um^2 59% utilization.

The scan flip-flops cost 8 ps of WNS against place1 and 1,000 um2 of area. The worst slack
at SS, -39.5 ps, is within the 45 ps that the trial netlist allows at placement.

Every path near the worst one ends in a long carry chain. The worst starts at the carry-save
rows of a ``mult18`` in the factor unit's column scaling and runs through 18 majority cells
of the 36-bit final add (864 ps of arrival against 862 ps required before setup). ABC
maps the flow's prefix adders back into ripple chains wherever its own delay estimate, which
has no wires, still meets the period. Setup repair then has to recover the difference after
placement. Two ways are open for the next synthesis: wrapping the arithmetic operators so
that ABC maps each adder on its own, or writing the final adds as explicit prefix adders.

Setup repair took about 90 minutes on four threads while other runs shared the machine,
which makes placement the slowest stage of the CI chain after its split. CI now stops after
global placement.
