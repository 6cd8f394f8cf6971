=====================================================================
shift1: shift-mode hold at the hand-off, diagnosed on release 1.2
=====================================================================

Release 1.2 is signed off with hold met in both modes (+2.7 ps at FF). Its hand-off shift SDC
showed a worst hold of -7.2 ps in the clk group at FF (release4, ``make sdc-compare``), and
release 1.1's views -5.07 ps at ``scan_out[3]``. This record names those paths and their cause.
The database is release 1.2's ECO database, rebuilt in this session from synthesis (base stages
at eight threads, then ``make eco1``), and the parasitics are those of its sign-off run
(``make signoff-eco1``, build/signoff_eco1/parasitics). The release 1.1 figures come from the
base final database of the same build, on the hand-off extraction of flow/handoff.tcl.

1. Sources
==========

scripts/shift_hold.py times the shift mode in one openroad session a corner for each source, and
lists the 20 worst hold endpoints at FF and the 5 worst at SS with the clock gates on each clock
path, the edge each gate passes, the clock arrival at launch and capture, and, for a port, the
reference pin of its budget. The sources are:

- the sign-off command's own shift timing (build/signoff_eco1/timing/shift/FF and SS, its
  hold.rpt with five paths a path group, and effective.sdc, the constraints as it read them);
- the hand-off shift SDC as release 1.2 wrote it (flow/handoff_sdc.tcl of commit d81ba6d, run
  again on this database);
- constraints/shift.sdc with the gates' SE pins declared don't-care after the file is read, as
  release 1.2's ``make sdc-compare`` read it ("dc-late"), and before it is read ("dc");
- constraints/shift.sdc as plain OpenSTA reads it, with SE held at 1 ("held").

The sign-off command's five worst clk paths at FF are the five worst register paths of the dc
source, to the picosecond::

    0.0027 slack (MET)   u_factor.u_reciprocal.u_refine.sum_row[7] -> u_pass.u_abort_rx.toggle_last/SI
    0.0050 slack (MET)   u_factor.u_reciprocal.u_refine.sum_row[19] -> u_pass.subband_count[0]
    0.0057 slack (MET)   ingress_drop_count[7] -> pass_count[6]
    0.0059 slack (MET)   ingress_drop_count[2] -> done_drop_count[2]
    0.0067 slack (MET)   num_tones[1] -> u_pass.num_th[3]

All five launch behind a clock gate, the first four behind a unit gate whose rising edge the
report shows passing::

     3    8.9822    0.0596    0.0341    0.0956 ^ u_cg_factor.u_icg/GCLK (ICGx1_ASAP7_75t_R)

so the sign-off command times the gated registers in shift mode. Its port budgets refer to
``u_mapper.wb_reg[0][30]`` at FF and ``u_quant.prd_sum1[3][15]`` at SS (effective.sdc), the same
registers that the dc source picks, whose mean counts all 12,175 clk register clock pins.

2. The paths
============

The worst hold endpoints at FF under the release 1.2 hand-off SDC are given below. Every clock
path passes each gate on its rising edge (``rise``), which only the gate's unconditional
CLK-to-GCLK arc carries, since both conditional arcs of ICGx1_ASAP7_75t_R are
``combinational_fall``. No path takes a falling edge through a gate. The capture clock of a port
path is the clock at the budget's reference pin, ``pass_busy`` (early 299.633 ps, late
337.393 ps at FF).

==== ========== ============================================================ ==================== =========== ============
Rank Slack (ps) Start and end                                                Launch gates         Launch (ps) Capture (ps)
==== ========== ============================================================ ==================== =========== ============
1    -7.215     u_factor...products[0].sum_row[27] -> ``scan_out[3]``        u_cg_factor          248.877     299.633
2    -5.389     u_factor...products[0].sum_row[19] -> ``scan_out[4]``        u_cg_factor          248.106     299.633
3    -3.184     u_quant.cmp_cnt2[1][10] -> ``scan_out[14]``                  u_cg_quant, _075381_ 252.822     299.633
4    -0.375     u_factor.u_trail.product[91] -> ``scan_out[2]``              u_cg_factor          251.517     299.633
5    +2.021     u_reciprocal.estimate[6] -> ``scan_out[0]``                  u_cg_factor          248.619     299.633
6    +2.749     u_refine.sum_row[7] -> u_abort_rx.toggle_last                u_cg_factor          251.652     335.399
7    +3.298     u_quant.cmp_thr1[0][5] -> ``scan_out[11]``                   u_cg_quant, _075380_ 256.599     299.633
8    +3.508     u_scale.products[1].u_product.sum_row[29] -> ``scan_out[5]`` u_cg_factor          250.344     299.633
9    +3.877     u_quant.cmp_cnt1[3][5] -> ``scan_out[9]``                    u_cg_quant, _075383_ 254.708     299.633
10   +4.169     u_quant.cmp_cnt1[1][2] -> ``scan_out[12]``                   u_cg_quant, _075381_ 252.912     299.633
11   +4.771     u_quant.cmp_sum2[3][18] -> ``scan_out[13]``                  u_cg_quant, _075383_ 252.365     299.633
12   +4.957     u_refine.sum_row[19] -> u_pass.subband_count[0]              u_cg_factor          248.284     333.870
13   +5.282     u_square_re.sum_row[9] -> ``scan_out[7]``                    u_cg_factor          245.372     299.633
14   +5.308     u_reciprocal.estimate[12] -> ``scan_out[1]``                 u_cg_factor          247.075     299.633
15   +5.700     ingress_drop_count[7] -> pass_count[6]                       u_cg_ingress         249.578     335.788
16   +5.866     ingress_drop_count[2] -> done_drop_count[2]                  u_cg_ingress         249.221     336.528
17   +6.542     u_scale.products[0].u_product.sum_row[7] -> ``scan_out[6]``  u_cg_factor          248.896     299.633
18   +6.681     num_tones[1] -> u_pass.num_th[3]                             _075411_             318.763     332.727
19   +6.844     u_quant.last_tones[2] -> u_pass.subband_span[7]              u_cg_quant, _075412_ 254.965     334.418
20   +7.417     ingress_drop_count[6] -> done_drop_count[6]                  u_cg_ingress         249.592     336.493
==== ========== ============================================================ ==================== =========== ============

Every capture register of the register paths is on the free branch. Under the dc source the same
register paths come out with the same slacks (+2.749 ps first), and no port appears among the 20
worst. The four misses are all chain ends to ``scan_out`` whose last flip-flop sits behind
u_cg_factor or u_cg_quant. At SS the worst is +12.666 ps (``num_tones[1]`` to
``u_pass.num_th[3]``) under every source, and the worst port path +21.505 ps (``scan_out[14]``).

3. Cause
========

The budget of each shift port counts from the register whose clock arrival is nearest the mean of
the clock's registers, chosen by the sign-off helper while the SDC is read. Release 1.2's
flow/handoff_sdc.tcl read constraints/shift.sdc with SE held at 1 and declared SE don't-care only
afterwards. With SE at 1, OpenSTA disables each gate's unconditional arc (the conditional fall arc
whose condition is then always true takes its place), so the helper saw a rising edge at only the
ungated registers. OpenSTA's ``report_disabled_edges`` on the committed shift constraints names
both arcs of each gate that are not the always-true conditional fall arc, the unconditional one
first::

    _075293_ CLK GCLK constant SE=1
    _075293_ CLK GCLK when: !ENA*!SE constant SE=1

The sessions' own counts of register clock pins with an active edge show the effect::

    mean clock arrival (held) clk: 318.431 ps over 125 register clock pins
    mean clock arrival (dc) clk: 279.499 ps over 12175 register clock pins

The hand-off file therefore referred every clk shift budget to ``pass_busy`` (mid-point 318.5 ps
at FF), 39 ps after the mean of the registers that shift mode clocks, and each output's hold
requirement rose by that much. Release 1.2's ``make sdc-compare`` made the same error on its
committed side (reference ``u_pass.state[1]``, -7.156 ps at ``scan_out[3]``), so it compared two
equal mistakes and passed. The sign-off command's reference at FF, ``u_mapper.wb_reg[0][30]``, is
the one that the dc source picks (mid-point 279.5 ps), and under it ``scan_out[3]`` has a hold
slack of +32.652 ps. At SS the hand-off reference ``pass_busy`` (early 511.262 ps, late
577.358 ps) stands 53 ps after the mean of 491.338 ps, but the paths there have 35 ps or more to
spare (+34.870 ps at ``scan_out[3]``), so no SS path missed.

Release 1.1's views gave -5.07 ps on the same path. On the base database of this build, with
release 1.2's script and the hand-off extraction, the reference is ``u_pass.num_th[12]`` (early
297.185 ps) and the slack -5.068 ps. The ungated registers' mean there is 315.476 ps against
318.431 ps on the ECO's database, so the nearest ungated register changed with the ECO's
rerouting. The two figures rest on different extractions (hand-off and sign-off), which were not
compared with each other.

Every miss thus rests on the choice of reference pin, an artefact of the views. None is a miss
of the circuit: the launch and capture clocks of each pass the gates on edges that a gate passes
while SE is 1, and against the reference that the specification's mean names (as sign-off
places it) every path meets hold. No ECO is built.

4. Which statement stood
========================

runs/views2.rst said that the sign-off command times the gated registers in shift mode on its own.
The sign-off reports above confirm it, as does ``signoff help closing`` ("An ICG cell whose ENA
or SE is held at 1 passes no rising edge in OpenSTA, so your flow leaves its registers untimed.
signoff times them."). The README's sentence that sign-off's shift mode leaves the gated
registers and the report outputs untimed was wrong, and has been corrected.

5. Why the base flow's hold repair did not fix them
===================================================

The repair, global-route and eco stages time the design with constraints/func.sdc and
``scan_en`` and ``test_mode`` left free (flow/setup.tcl, read_constraints_on_placement), so
every gate passes its rising edge there and the mean counts all registers. The scan ports carry
the func budgets, with a minimum output delay of 0 like shift's, counted from a register near
that mean. In func mode at FF, on the ECO's database and sign-off parasitics, the reference is
``u_mapper.wb_reg[0][30]``, as in sign-off's shift mode, and ``scan_out[3]`` meets hold by
+32.652 ps, so the stages had nothing to repair there. The miss existed only against the hand-off file's late reference.

A later base build could read the shift port budgets into the repair stage as well, with SE
declared don't-care before the file is read, so that every mode's budgets are repaired. On this
database that would add nothing, since both modes refer to the same mean with the same minimum
delays. The base flow is not changed in this release.

6. Fix
======

flow/handoff_sdc.tcl now declares the gates' SE pins don't-care before it reads
constraints/shift.sdc, so that the helper counts every register that the mode clocks, and
scripts/compare_sdc.tcl does the same on its committed side. The written shift file refers its clk
budgets to ``u_gram.diag_hold[0][30]`` (early 259.839 ps, late 299.696 ps at FF), a
register behind the Gram former's gates whose mid-point lies 0.3 ps from the mean of 279.499 ps. The same path before and after, under the hand-off SDC at FF:

::

    before  scan_out[3]: -7.215 ps from u_factor.u_trail.products[0].u_product.sum_row[27]$_DFF_P_,
            launch clock at 248.877 ps, reference pass_busy$_SDFF_PP0_/CLK at 299.633 ps
    after   scan_out[3]: +32.579 ps from u_factor.u_trail.products[0].u_product.sum_row[27]$_DFF_P_,
            launch clock at 248.877 ps, reference u_gram.diag_hold[0][30]$_DFF_P_/CLK at 259.839 ps

The launch path, its gate and its arc are the same, and only the reference moved, by 39.8 ps. The
constraints as plain OpenSTA reads them (SE held at 1) have no hold path to ``scan_out[3]`` at
all (``scan_out[3]: no hold path found``), which is why the hand-off file must declare the
don't-care.

The shift-mode hold by path group on the final views, before and after, is given below.

================ ======= ================= ================= =================
Path group       Corner  Hand-off, 1.2     Hand-off, fixed   Sign-off (ps)
                         views (ps)        views (ps)
================ ======= ================= ================= =================
clk              FF      -7.215            +2.749            +2.7
ctl_clk          FF      +14.754           +14.754           +14.8
clk              SS      +12.666           +12.666           +12.7
ctl_clk          SS      +39.591           +39.591           +39.6
================ ======= ================= ================= =================

Both hand-off columns are on the sign-off run's parasitics and the final netlist. The clk figure at
FF before the fix is the ``scan_out[3]`` path, and after it the register path
``u_refine.sum_row[7]`` to ``u_abort_rx.toggle_last``, which sign-off reports as its worst.

On the rewritten views (``make handoff``, 30 min at four threads beside the sign-off run),
``make sdc-compare`` passed with 0 misses at 2 ps, and its path groups show no setup or hold miss
in either mode at SS or FF under the hand-off SDCs (hold: ``clk`` +2.75 and +12.67 ps, ``ctl_clk``
+14.75 and +39.59 ps, at FF and SS, in both modes)::

    shift  FF     clk               3831.90    3831.44       2.75       2.75
    shift  FF     ctl_clk           3807.29    3807.23      14.75      14.75
    tolerance 2.0 ps; 0 misses, listed in build/cqi_engine_eco1/sdc_compare/misses.txt
    SDC COMPARE PASS

``make handoff-check`` passed: the four Liberty trials with 580 arcs each within 2 ps or
pessimistic, and ``LEF CHECK PASS: 0 misses``, the LEF byte-identical to the one that release 1.2's
script writes from the same database.

The comparison now fails on release 1.2's shift SDC, which it passed in release4. With that
file beside the new func SDC and netlist, ``scripts/compare_sdc.py`` gave::

    FAIL shift FF scan_out[0] required min: committed 267.766, hand-off 307.633 (+39.867 ps) (and 14 more ports)
    FAIL shift FF group clk hold: committed 2.749, hand-off -7.215 (-9.964 ps)
    tolerance 2.0 ps; 851 misses, listed in a scratch folder
    SDC COMPARE FAIL

Every clk budget of the old file stands 39.9 ps late at FF and 56.8 ps late at SS.

Two ECO targets were then run side by side on this build, ``make eco1-bench`` and ``make
eco1-reset-check``, each making the patched copy first. Both printed that the copy was kept
(``eco_source: build/cqi_engine_eco1/source -> sources/da3de6ae2c2356d5``) and both passed: the
bench run with lock, design, bench 16 of 16, coverage and mutants (``SIGNOFF PARTIAL ... 5
passed``), and ``RESET CHECK PASS: 140 samples``.

Not done: sign-off's own reports hold five paths a path group, so for the 20-path list the
hand-off and committed sources stand in. The diagnosis reads release 1.2's database as rebuilt
here, whose stages were kept by content, not the release4 build folder itself.
