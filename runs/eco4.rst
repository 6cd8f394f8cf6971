================================================================
eco4: listed hold buffers on release3's final database
================================================================

flow/eco_edits.tcl (runs/eco3.rst) was run again with the list tests/cases/eco_hold5.txt, now
on release3's final database, to obtain the after figures that eco3 could not reach. Eco3 was
stopped by a 12 GB memory guard. Here the guard stood at 30 GB and then 40 GB, with no other
large run on the machine, and eight threads. The five listed endpoints are not release3's
lowest-margin hold endpoints (their hold is 15.6 to 27.4 ps), so the run tries the stage's
mechanics and cost, not a repair.

1. Runs
=======

The four runs are listed below. All read release3's final database unchanged. Eco8, in section
3, ran the router on it without an edit.

======= ======================================= ================================================
Run     Stage script                            Result
======= ======================================= ================================================
eco4    ``make eco-edits``, 30 GB guard         Stopped by the guard at 31.5 GB in the router's
                                                first pass
eco5    ``make eco-edits``, 40 GB guard         First pass 969 markers (17 min), second 966
                                                (15 min), then DRT-1231 on two pins of untouched
                                                nets and a new attempt. Stopped as not
                                                converging
eco6    copy that keeps every net's guides      400 markers at 30% of the first pass, as eco5.
                                                Stopped
eco7    copy that stops after two passes        966 markers, 0 antenna violations, status 1
                                                (the stage's own check of markers)
======= ======================================= ================================================

The router's memory and time do not depend on the size of the edit. Pin access and track
assignment ended at 4.5 GB, and then each pass over the die took 15 to 17 min at 30 to 33 GB,
as much as the full detailed route of release3::

    [INFO DRT-0267] cpu time = 01:51:37, elapsed time = 00:14:48, memory = 30669.17 (MB), peak = 32368.18 (MB)
    [INFO DRT-0267] cpu time = 01:50:53, elapsed time = 00:14:39, memory = 31510.84 (MB), peak = 33463.71 (MB)

2. Eco7's figures
=================

The five buffers were placed beside their loads (2.1 um of displacement in all, 0.7 um at most)
and ten nets were rerouted. The timing before and after, on extractions with the platform's
rules at FF for hold and SS for setup, is given below.

======================================================  ============  ============
Endpoint                                                Hold before   Hold after
======================================================  ============  ============
u_pass.subband_count[4]$_SDFFE_PP0P_/SI                 24.5          41.9
u_quant.prd_cnt2[2][8]$_DFF_P_/SI                       27.4          46.1
u_sinr.u_unsigned_mul.carry_row[34]$_DFF_P_/SI          16.5          31.5
u_pass.u_frame_err_tx.holdoff_count[0]$_SDFFE_PP0P_/SI  19.8          30.9
done_drop_count[4]$_SDFFE_PP0P_/SI                      15.6          29.9
Worst hold, whole design                                5.4           5.4
Worst setup, whole design                               23.9          23.9
======================================================  ============  ============

Of 102,469 untouched nets, 102,136 kept their wires. The router rewired 333, the nets of its
markers. Each of the 966 markers is a Metal Spacing marker on M1 or M2, spread over the whole die,
and 885 of them lie between VDD or VSS and a clock net (the tree's ``clknet_*`` and
``delaynet_*`` nets and the gated clocks)::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0__000356_
        bbox = (8.8740, 71.5590) - (8.9100, 71.5770) on Layer M1

They span the die from x = 3.1 to 237.1 um and y = 15.4 to 151.0 um, where the five buffers
stand at five places only. In eco5 and eco7 the count stood at 399 by 30% of the first pass and
at 969 at its end, with the same steps (section 3 shows that the markers come from the
database). Release3's own detailed route ended with none, and its sign-off drc, lvs and
routing checks passed on the same wires. The clock nets carry the tree's non-default rule (double
spacing), which the router applies to loaded wires. Sign-off's routing check notes that it holds
such nets to the LEF's spacing.

3. The markers without an edit
==============================

Eco8 read release3's final database, removed the fill as the stage does, and ran one pass of the
detailed router with no edit (the commands are below). It ended with the same count at the same
steps (398 at 30%, 600 at 60%), in 15 min at 30 GB::

    read_db final.odb
    remove_fillers
    detailed_route -output_drc route_drc.rpt -droute_end_iter 0 -verbose 1

    [INFO DRT-0199]   Number of violations = 966.

Its 966 markers and eco7's are the same set, matched by type, nets and box (966 common, none
apart). The edits therefore added no marker. The router finds these markers in the signed-off
database, on which sign-off's drc, lvs and routing checks passed, and the stage's final check
(no marker left) cannot pass on it whatever the edits. The stage needs to compare its markers
with those of its input, which costs one more router pass (15 min, 30 GB). This was not done in
this session.

Eco9 ran the same pass on release3's route stage database (route.odb, before the eco and vt
swaps), whose detailed route had ended with no marker (its route_drc.rpt holds none). It found
the same 966 markers, the same set as eco8's. The markers therefore appear when the router reads
back its own routed wires with the fill placed and removed again, and not through the Vt swaps.
Why they appear was not settled.

4. Not checked
==============

* No run reached a routed database without markers, so no output of the stage was taken to
  sign-off. Nothing was written over release3's views.
* The memory of the router's passes (33 GB) leaves no room for another detailed route on this
  machine, so the stage can only run alone.
