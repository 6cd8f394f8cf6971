=====================================================
route0: first routing attempt on the cts1 database
=====================================================

flow/route.tcl of commit 84e9851 ran on the database of run cts1 (flat synthesis, unit gates
at the root, chains stitched by location) on eight threads. The run was stopped by the end of
the session during the detailed router's second iteration, so it gave no routed database.

Global route, flat layer adjustment of 0.25 on M2 to M7, no overflow::

    Layer         Resource        Demand        Usage (%)
    M2              731422        333176           45.55%
    M3             1002598        305234           30.44%
    M4              771651        148506           19.25%
    M5              823872         35870            4.35%
    M6              600543         75501           12.57%
    M7              599478           152            0.03%
    [INFO GRT-0018] Total wirelength: 680334 um

Repair on global-route parasitics then read::

    worst slack max -258.0
    worst slack min 13.3
    tns max -36176.1

The worst setup endpoint is the scan-in pin of the ``ctl_clk`` chain, as in cts1.

First detailed-route iteration (64 minutes, peak 31.9 GB)::

    [INFO DRT-0199]   Number of violations = 22204.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    eolKeepOut           0   7341      0    655      0    270      0     18      0      0
    Recheck             30   4154      0   2395      0    380      0     39      0      6
    Short                0   2270     63    383     12    171     11     37      4     10

Diagnosis: 15,677 of the 22,204 markers are on M2, the layer that carries the cells' pin
access, while M5 and M7 are nearly empty. The flat adjustment lets the global router load M2
as heavily as the upper layers.

Fix, judged at global route on the same database (build/exp_gr): adjustments of 0.6 on M2,
0.45 on M3, 0.2 on M4 and 0.15 on M5 to M7. No overflow, and the demand moves up::

    M2              357499        205584           57.51%
    M3              683348        255868           37.44%
    M4              779391        253101           32.47%
    M5              929720         85490            9.20%
    M6              685097         93980           13.72%
    M7              684722           761            0.11%
    [INFO GRT-0018] Total wirelength: 679394 um

M2 demand falls from 333,176 to 205,584 track segments for the same wire length. The
adjustments are in flow/route.tcl from the next run.
