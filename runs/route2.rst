======================================================
route2: second pass, with a tie cell for each constant
======================================================

The second pass ran the whole flow again from the floorplan in build/cqi_tie, with
repair_tie_fanout in the floorplan script (commit 3e3b473) and the synthesis netlist of place3
unchanged. Placement, clock tree, scan and repair ran on three threads beside route1.

::

    [INFO RSZ-0042] Inserted 1645 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 751 tie TIEHIx1_ASAP7_75t_L instances.
    core 239.382 x 149.580 um at 54%
    placement:   worst slack max 10.4   tns max 0.0     (ideal clocks)
    repair:      worst slack max -48.9  worst slack min 9.1  tns max -1492.9
                 hold buffers in all: 5520, on SRAM inputs: 15
                 Design area 22283 um^2 62% utilization.

Global route and its repair (flow/groute.tcl of commit 0fb889d), no overflow::

    M2              367194        212898           57.98%
    M5              951291         89482            9.41%
    [INFO GRT-0018] Total wirelength: 703611 um
    0*    | ... |  -64.687 | -565.4 | -4284.0 | 495 | u_egress.rpt_data[3]/D
    final | 3 | 363 | 13 | 0 | 10 | +0.0% | 10.045 | 0.0 | 0.0 | 0 | u_quant.prd_prod2[3][23]/D
    [INFO RSZ-0032] Inserted 515 hold buffers.
    worst slack max -39.4
    worst slack min 12.6
    tns max -803.5

========================== ===================== =====================
At global route            route1                route2
========================== ===================== =====================
Before repair, WNS / TNS   -153.0 ps / -111.4 ns -64.7 ps / -4.3 ns
Failing endpoints          1,809                 495
After repair, WNS / TNS    -104.8 ps / -26.5 ns  -39.4 ps / -0.8 ns
Hold                       +14.7 ps              +12.6 ps
========================== ===================== =====================

The tie fix removes the quantizer's adders from the top of the list. Setup repair reached
+10.0 ps at global route, and the 515 hold buffers that followed took it back to -39.4 ps.
The worst endpoints are now port paths of the report stream (rpt_ready to rpt_data), whose
capture registers are clocked 82 ps before the clock's mean arrival, against which the port
budget is given, and whose input also carries hold buffers. The plan puts the port registers
of each stream on one branch of the tree, which the flow does not yet do. That is the next
change to the tree.

Detailed routing of this pass (flow/route.tcl, ten threads, peak 32.5 GB) took 2 h 10 min::

    markers after each iteration: 19325, 1848, 874, 15, 7, 7, 0
    detailed route violations: 0
    antenna violations after detailed route: 0

The final views were written straight from the routed database, without the eco stage, by
flow/final.tcl (33 s): build/cqi_tie/final.odb, .def, .v and a GDS of 144 MB streamed with
the platform's layer map, the fakeram macros left as black boxes. runs/routed.png is its
picture. The whole sign-off run on it was started at 07:08.

Clock arrival at the port registers on the repaired database (placement parasitics, all 13,019
scan flops averaging 555.3 ps at SS and 308.1 ps at FF)::

    ch_*   slow: 297 regs, arrival 563.9 .. 642.3 (mean 573.6)
    ch_*   fast: 297 regs, arrival 297.2 .. 384.2 (mean 304.6)
    rpt_*  slow: 42 regs, arrival 572.0 .. 577.4 (mean 575.0)
    rpt_*  fast: 42 regs, arrival 326.2 .. 329.8 (mean 328.4)
    reg_*  slow: 521 regs, arrival 152.6 .. 160.7 (ctl_clk)

The channel stream's registers spread over 78 ps at SS and 87 ps at FF, more than the 30 ps
that sign-off allows about the mean on ASAP7. The late ones are the few that also feed clock-gate
enables (u_ingress.wake 642.3 ps at SS and 384.2 ps at FF, u_pass.flush 347.9 ps and
u_rst_sync.rst 344.5 ps at FF); the data registers lie within 26 ps (563.9 to 590.1 ps at SS).
The ungated registers reach the mean through a chain of sixteen BUFx12 delay buffers that the
tree builder adds to match the gated branches. The report stream's are within 6 ps of each
other but about 20 ps late at both corners. Building each stream's port registers on one
branch is the change that these figures call for.

The scan shift check (scripts/scan_shift_check.py, with its chain-list pattern extended for the
leaf-step field that the stitch now prints) passed on the netlist of the globally routed
database, with the 515 hold buffers of global-route repair in place::

    chain 0 length 830: 0 of 33 bits missed
    chain 15 length 572: 0 of 291 bits missed
    scan shift check: PASS

Before the pattern fix the check stopped with "0 chains listed, 16 expected" and failed, as a
check that cannot read its input must.

The idle-ratio check (scripts/idle_ratio.py) could not run on the same netlist. Its gate-level
simulation built in 9.3 minutes and ran both windows, but OpenSTA stopped reading the busy
window's SAIF at the first net of a wrapped operator::

    (_074897_/_000_ (T0 46722284) (T1 220472) (TZ 0) (TX 0) (TB 0) (TC 1))
    [ERROR STA-0169] .../idle_ratio/busy.saif line 79055,
    IDLE RATIO FAIL the power analysis did not finish

The netlist keeps the wrapped operators' net names with a slash, which SAIF takes as its
hierarchy divider. Escaping the slash in the SAIF (a trial, not kept) gave the same error. The
check therefore fails on every netlist of the wrapped-operator synthesis until those names are
mapped; its last figure, 3.41%, is from the flat trial placement (place1).

Own checks on the final netlist and database of this pass::

    scan shift check: PASS            (16 chains, scripts/scan_shift_check.py on final.v)
    VT MIX FAIL RVT 7.23% under 35%   (LVT 92.00%, SLVT 0.78%; flow/vt_recover.tcl not yet run)
