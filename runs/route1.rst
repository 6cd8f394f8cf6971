==========================================================
route1: first routed pass, and the shared tie net it found
==========================================================

flow/route.tcl of commit e55efbe (global route, repair on its parasitics, detailed route,
fill) ran on the cts2 database on twelve threads, with the layer adjustments of route0.

Global route, no overflow::

    M2              366478        212396           57.96%
    M3              695673        300277           43.16%
    M4              795337        229797           28.89%
    M5              944998         90390            9.57%
    M6              693956         98620           14.21%
    M7              694946           679            0.10%
    [INFO GRT-0018] Total wirelength: 705475 um

Repair on global-route parasitics::

    0*    | ... | -153.020 | -15908.8 | -111434.6 | 1809 | u_quant.prd_prod2[3][23]/D
    final | 2 | 1836 | 139 | 24 | 123 | +0.1% | -111.133 | -11027.1 | -36556.0 | 1508 | u_quant.prd_prod2[2][15]/D
    [INFO RSZ-0032] Inserted 347 hold buffers.
    worst slack max -104.8
    worst slack min 14.7
    tns max -26520.1

At cts2 the same quantizer path missed by 38.2 ps. Its worst stage was an XOR2x2 inside a
wrapped adder with an 815 ps output slew on a 1.5 fF load. report_dcalc showed the cause on
the XOR's other input: a TIELO net with 1,630 loads across the die, with a 16 ns estimated
slew that the timer merges into the XOR's output slew::

    pin B net _013173_ iterms 1630 bterms 0
       _075093_ L TIELOx1_ASAP7_75t_L out=1 13878 98280
    ------- input_net_transition = 16193.9
    Slew = 816.4

Synthesis drives every constant from one tie cell, and the stock flow splits such nets at
the floorplan, which the project's own floorplan script did not. The fix (commit with the
floorplan's repair_tie_fanout) gives each constant pin a tie cell of its own: 1,645 TIELO
and 751 TIEHI cells. Its effect is measured in route2.

Detailed route of this pass (twelve threads, peak 35.4 GB, 2 h 9 min in all)::

    iteration 0   18,942 markers   37 minutes
    iteration 1    1,905 markers   about 45 minutes
    iteration 2      879 markers   about 28 minutes
    iteration 3       12 markers
    iteration 4        0 markers
    detailed route violations: 0
    antenna violations after detailed route: 0

The stage took 3 h 18 min with global route and its repair, but it wrote no routed
database. While it ran, flow/route.tcl was split into flow/groute.tcl and a shorter
flow/route.tcl for the next runs. OpenROAD reads its script as it goes, so after the
antenna check it found the end of the new file, skipped fill and write_db, and exited with
status 0::

    antenna violations after detailed route: 0
    route rc=0 seconds=11865          (and no build/cqi_engine/route.odb)

The routed result of this pass is therefore lost; its figures above stand as measured. A
stage's hash is now written only when its output exists, and no flow script is edited while
a stage runs. The second pass (route2) routes the tie-cell fix.

Against route0 the first iteration left 18,942 markers in place of 22,204, with the M2 wire
length down from 168,561 to 117,445 um.
