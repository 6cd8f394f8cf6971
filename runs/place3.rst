=====================================================
place3: wrapped-operator netlist placed at the clock
=====================================================

``make place`` from commit fff2bcd's flow (scan pins placed over their chains, each scan port
timed against its chain's clock) on six threads: synthesis with wrapped arithmetic operators,
floorplan, grid, scan swap, global placement with repair_design, then setup repair at SS with
ideal clocks. Synthesis to placement took 50 minutes.

::

    cqi_engine  84404 cells (synthesis, design hierarchy)
    core 238.734 x 149.310 um at 54%
    macro row 100.32 um, channel 27.65 um
    global placement, after repair_design:  worst slack max -71.7   tns max -11491.0
    0*    | ... | -71.732 | -7740.7 | -11491.0 | 523 | u_factor.u_trail.products[0].u_product.sum_row[25]
    final | 0 | 241 | 14 | 2 | 23 | +0.0% | 10.055 | -7104.0 | 0.0 | 0 | u_quant.prd_prod1[3][25]
    worst slack max 10.1
    worst slack min -14.5
    tns max 0.0
    Design area 20939 um^2 59% utilization.

Setup is met at SS before the clock tree (ideal clocks, 5% derate, 10 ps repair margin):
the trial netlist's target of -45 ps at placement is passed by 55 ps. place2 (flat
synthesis) ended at -39.5 ps and took 93 minutes; this placement's repair took 10. The hold
figure is before any hold repair.
