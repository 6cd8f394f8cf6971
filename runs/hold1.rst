======================================================================
hold1: hold buffers by endpoint kind, and the rise since release 1.0
======================================================================

Release 1.1's repair stage inserted 5,593 hold buffers and its global route 260 more. Release 1.0
(run route7) had 4,571 from its repair stage, and the first build of release 1.1 (release2,
commit 7aa9b5f) 4,532. The rise is therefore 1,022 over release 1.0 and 1,061 over release2.
Release2 and release3 differ only in where flow/floorplan.tcl puts chain 7's scan pair, and
release 1.0 only in where the pins come from (the placer's, not the rule's), so the three flows
run the same repair on three placements of the same netlist. This record changes nothing in the
flow.

1. Rebuilds
===========

The repair stage of each was rebuilt from synthesis to its ``repaired.odb`` in a folder of its own
(commit 36db37d for release 1.0 at three threads, 7aa9b5f for release2 at four, and the current
base at eight), and each printed the count its run had recorded::

    hold buffers in all: 4571        (36db37d)
    hold buffers in all: 4532        (7aa9b5f)
    hold buffers in all: 5593        (current base, as release3 and release4)

2. Endpoint kinds
=================

scripts/hold_census.py takes a stage's hold buffers as the instances new in its database that
carry the repair's ``hold`` prefix, and classes each by the endpoints whose worst hold path runs
through it, timed as the repair stage times them (func constraints with ``scan_en`` free, FF and
SS, placement parasitics). A buffer on no endpoint's worst path (798 of the current 5,593) is
classed by the endpoints in its fanout. A buffer that serves more than one kind counts under
each. No hold buffer serves an output port, and none of the current build's serves an SRAM input.
The repair stage's buffers are given below.

================================ ============ ============ ============
Repair stage                     1.0          release2     1.1 and 1.2
================================ ============ ============ ============
Hold buffers                     4,571        4,532        5,593
Serving a scan SI pin            1,785        1,710        1,984
Serving a functional D pin       2,976        2,975        3,830
Serving an SRAM input            1            0            0
Serving an output port           0            0            0
Serving more than one kind       192          154          221
Chain headed by an input port    485          697          641
Area (um2)                       333.2        330.4        407.7
Leakage at TT (uW)               0.336        0.342        0.427
================================ ============ ============ ============

Every hold buffer that a repair stage inserts is a BUFx2_ASAP7_75t_R (0.0729 um2), since the HB
delay cells are barred by DONT_USE_CELLS.

3. Where the rise comes from
============================

scripts/hold_skew.tcl lists, on each repair stage's input (``scan.odb``), the endpoints whose hold
slack at FF is under the repair margin of 15 ps, with the clock skew of the worst path. Their
total shortfall below 15 ps tracks the buffer count at one buffer for 6.5 to 7.3 ps.

=================================== ============ ============ ============
Before repair, FF                   1.0          release2     1.1 and 1.2
=================================== ============ ============ ============
Endpoints under 15 ps               1,014        850          1,023
Shortfall, SI pins (ps)             11,422       10,346       13,145
Shortfall, D pins (ps)              18,452       21,797       27,585
Shortfall, u_gram D pins (ps)       2,217        38           5,043
Shortfall, u_sinr D pins (ps)       6,147        10,371       12,063
Shortfall, u_mapper D pins (ps)     1,236        0            0
=================================== ============ ============ ============

The rise is in the functional D pins (+855 buffers over release2), most of it in u_gram (buffers
on its endpoints' worst paths: 155 in release2, 880 now), with the scan SI pins second (+274).
The worst u_gram endpoints are the lane operand registers (``u_gram.lanes[1].u_lane.x[2][3]``
and its neighbours, -51.2 ps before repair). On that path the launch register
``u_gram.column[147]`` is clocked behind two clock gates at 249.4 ps, and the capture register on
the free ``gram_clk_regs`` branch at 380.9 ps, after four balancing buffers and a leaf buffer
(``clkbuf_leaf_181_gram_clk_regs``) that alone takes 78.4 ps::

     26.2  120.1 ^ u_cg_gram.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     14.2  193.4 ^ _075404_/GCLK (ICGx1_ASAP7_75t_R)
      0.2  249.4 ^ u_gram.column[147]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     78.4  380.7 ^ clkbuf_leaf_181_gram_clk_regs/Y (BUFx8_ASAP7_75t_L)
      0.1  380.9 ^ u_gram.lanes[1].u_lane.x[2][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -51.2   slack (VIOLATED)

The paths that need buffers are those whose capture clock arrives well after the launch clock:
by 76 to 157 ps on average for each unit's register endpoints, and by 318 ps for u_ingress's D
pins, among them the channel input registers ``tail_data`` and ``tail_user``. Which branches end
up that far apart depends on the placement of each build, since the tree is built anew on it:
u_mapper's D pins needed 1,236 ps in release 1.0 and nothing since, u_gram's 38 ps in release2
and 5,043 ps now. The rise is a property of this placement's tree, not of a flow change, and the
next build that moves cells may lower or raise it again.

4. The repair margin
====================

The repair and global-route stages hold to 15 ps at FF on placement parasitics, against the 8 ps
hold uncertainty of the specification, which every sign-off figure already includes.
scripts/hold_margin_trial.sh ran both stages again on the current ``scan.odb`` with 8 ps (four
threads, trial folder outside the build)::

    15 ps (flow)   repair: Inserted 5593 hold buffers.   groute: Inserted 260 hold buffers.
    8 ps (trial)   repair: Inserted 3839 hold buffers.   groute: Inserted 236 hold buffers.

The margin above 8 ps therefore accounts for 1,754 of the repair stage's buffers and 24 of global
route's, 1,778 in all, 30% of the 5,853: about 130 um2 of cell area and 0.15 uW of leakage at TT
at the final database's mean of 84 pW a buffer (section 5).
The trial's global route closed hold at +6.7 ps and setup at +5.2 ps (flow estimates), against
+14.8 and +1.3 ps with 15 ps. The margin stands against the fast corner's optimism at sign-off:
the eco stage still found hold at -1.4 ps on extracted parasitics in release3 after the 15 ps
repair, so a build at 8 ps would leave more to the eco stage's Vt swaps. The trial was not carried
to detailed routing.

5. Final database
=================

On release 1.2's final database (the revision 2 ECO's) the census gives the repair and global-route
buffers below.

====================== ======== ======== ============ ======= ====== ============ ========== ===========
Stage                  Buffers  Scan SI  Functional D SRAM    Output Shared       Area (um2) Leakage at
                                                      input   port                           TT (uW)
====================== ======== ======== ============ ======= ====== ============ ========== ===========
Repair                 5,593    1,984    3,830        0       0      221          407.7      0.465
Global route           260      60       207          0       0      7            19.0       0.028
Both                   5,853    2,044    4,037        0       0      228          426.7      0.493
====================== ======== ======== ============ ======= ====== ============ ========== ===========

All 5,853 are present in the final database (the revision 2 ECO swept none of them), as 5,849
BUFx2_ASAP7_75t_R and 4 BUFx2_ASAP7_75t_SL. Chains headed by an input port number 641 and 10.
The hold buffers hold 3.0% of the block's 14,246 um2 of standard-cell area (release3). Their
leakage here comes from the power report on the final database at TT with the default
activities; on the repair stage's own database the same 5,593 read 0.427 uW.

The figures were made with these commands, the rebuilds' folders in place of build/cqi_engine
for the first two columns of section 2 (``--final`` their ``repaired.odb``, ``--stages repair``)::

    python3 scripts/hold_census.py --build build/cqi_engine --final build/cqi_engine_eco1/final.odb --work W
    HS_DB=build/cqi_engine/scan.odb HS_MARGIN=15 HS_OUT=F openroad -exit -no_init scripts/hold_skew.tcl
    sh scripts/hold_margin_trial.sh build/cqi_engine 8 T 4

Not done: the repair at 8 ps was not carried to routing and sign-off, and the census times the
paths on placement parasitics, as the repair stage does, not on sign-off's extraction.
