===========================================
place1: first placement at 889 ps, no scan
===========================================

The netlist of synth1 was floorplanned, given its grid and placed with timing repair at SS
and FF (commit 26454d7, before the scan flip-flop swap joined the flow). Clocks are ideal.

::

    [INFO RSZ-0094] Found 1573 endpoints with setup violations.
    0*  ... WNS -135.132  StTNS -17008.8  ... u_sinr.acc1\[36\]$_DFF_P_/D
    final | 3 | 2543 | 206 | 24 | 277 | +0.2% | -27.706 | -7446.4 | -1255.1 | 670 | ...
    worst slack max -31.3
    worst slack min -16.4
    tns max -1476.1
    Design area 19590 um^2 56% utilization.

Before repair the worst endpoint was the SINR unit's accumulator, at -135 ps. Repair
resized 2,543 cells (2,034 of them by threshold voltage) and inserted 206 buffers, which left
-31.3 ps, within the 45 ps that the trial netlist allows at placement. The worst path is the
27-bit final add of a Gram lane accumulator, which ABC maps as a ripple chain of 24 majority
cells (876 ps of arrival against 845 ps required).

The ``scan_en`` net to the 141 clock-gate test pins is not buffered, because it is constant in
``func`` mode and repair skips it. The slew report shows 2,065 ps on those pins against 320 ps.
It is open until the scan stage buffers the net.

Repair at placement took 43 minutes on four threads, most of it in ``repair_timing`` with
``-repair_tns 100``.
