=================================================
cts1: first clock tree on the scan-placed design
=================================================

The database of place2 was stitched into 16 scan chains and given its clock tree by
flow/cts.tcl (commit 84e9851) on eight threads: the six unit gates moved beside the ``clk``
pin, the SRAM clock pins taken off before the tree and hung on early taps after it, then
setup and hold repair at SS and FF.

::

    scan_stitch rc=0 seconds=41
    SRAM clock pins disconnected: 6
    [INFO RSZ-0094] Found 1921 endpoints with setup violations.
    0* | ... | -373.000 | -12744.6 | -37863.6 | 1921 | u_ingress.u_cg_ingress.u_icg/ENA
    final | 4 | 1767 | 228 | 23 | 324 | +0.2% | -244.723 | -3768.6 | -17979.9 | 1247 | u_regs.reg_rdata\[28\]$_SDFF_PP0_/SI
    [INFO RSZ-0046] Found 7449 endpoints with hold violations.
    0 | 0 | 0 | 0 | +0.0% | -121.927 | -53578.855 | u_pass.u_setup_capture.q[275]$_DFFE_PP_/SI

Two causes stand out. The unit clock gates beside the pin see the clock about one tree
insertion delay before the registers that compute their enables, so each enable path loses
that delay, and the ingress gate's enable missed by 373 ps before repair. The plan's short
idle branch therefore costs the enable paths the whole insertion delay. The next tree puts
each unit gate at the first branch level of its unit, so that the loss is only the
remaining depth, and the idle ratio (3.4% before the tree) shows what that costs.

The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair, and so
scan paths are timed in the flow too. The worst setup endpoint is the first flip-flop of the
``ctl_clk`` chain (``u_regs.reg_rdata[28]``), fed from ``scan_in[8]``. The ``func`` input
delay of the scan inputs is given against both clocks, so this ``ctl_clk`` endpoint is held
to the 889 ps bound of a ``clk`` to ``ctl_clk`` crossing, and the scan pins, placed before
anything connects to them, sit far from their chains on the north edge. This is not a
functional path. The next run gives each scan port the clock of its own chain and places the
scan pins beside their chain ends. Chains stitched by location alone also join neighbours
under different clock gates, which sets most of the hold buffers below. The next stitch
orders each chain by clock gate.

Hold repair then closed the fast corner to -12.4 ps with 12,581 hold buffers, most of them
on scan paths, which took utilization from 59% to 64%. The stage took 42 minutes.

::

    final | 0 | 12581 | 0 | +4.2% | -14.356 | -27.281 | u_ingress.wake$_SDFF_PP0_/SI
    hold buffers on SRAM inputs: 133
    worst slack max -244.7
    worst slack min -12.4
    tns max -19645.7
    Design area 22503 um^2 64% utilization.

The SRAM taps lead the registers that drive each macro by the amounts below. Five macros
reach the planned 60 ps at FF and need no hold buffers. ``u_fac1`` found no tap earlier
than its own register branch, and its inputs took all 133 SRAM hold buffers.

============ ============= ============= ===============
Macro        Lead at FF    Lead at SS    Register latency at FF
============ ============= ============= ===============
u_ch0        69.6 ps       136.5 ps      275.0 ps
u_ch1        63.6 ps       131.0 ps      274.8 ps
u_ch2        65.8 ps       152.5 ps      274.8 ps
u_fac0       83.2 ps       136.0 ps      270.7 ps
u_fac1       3.1 ps        40.9 ps       282.0 ps
u_mi         66.0 ps       117.1 ps      288.1 ps
============ ============= ============= ===============

Routing was started on this database. The scan-ordering and gate-placement fixes above come
before the next clock tree, since the hold buffers on scan paths and the enable losses are
set by them.
