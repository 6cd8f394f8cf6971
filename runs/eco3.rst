=========================================================================
eco3: listed hold buffers on signoff12's final database, routed in place
=========================================================================

flow/eco_edits.tcl applies a list of edits (``buffer`` on load pins, ``resize`` of an instance) to
a copy of a routed database and reroutes only the nets whose pins changed. It removes the fill,
opens global routing incrementally, inserts the buffers beside their loads, legalises them with
every other cell locked, destroys the wires of the changed nets, closes global routing and runs
the detailed router, then restores the fill and compares every other net's wire with the input.
Timing is read on extractions with the platform's rules, the input in a session of its own
(``ECO_STEP=before``) and the result at the end. Four threads throughout.

The list tests/cases/eco_hold5.txt puts a BUFx2_ASAP7_75t_R (the HB cells are barred by
DONT_USE_CELLS) on each of the five lowest-margin hold endpoints of sign-off's func mode at FF.
All five are scan inputs.

Development on a small block
============================

The mechanics were first run on the ORFS gcd block on asap7 (6_final.odb, 432 cells, with its
own SDC). Two findings shaped the stage. Extraction rewrites every wire of the block in its own
order, and the router then read the untouched nets as broken::

    Completing 100% with 5709 violations.
    Error: checkConnectivity break, net _018_
    Error: clknet_0_clk 5 pin not visited #guides = 39

so the database is extracted only after it is written. And with the input's guides in place the
router keeps the wires of every net that has them: its first three passes route only the nets
without wires. The gcd result (two buffers and one resize) follows.

.. table:: gcd, before and after the edits (slow and fast corners, extracted)

   ==================================  ==========  ==========
   Figure                              Before      After
   ==================================  ==========  ==========
   Hold at ctrl.state.out[1] D (ps)    -11.6       +14.5
   Hold at dpath.b_reg.out[5] D (ps)   +6.9        +34.7
   Worst hold (ps)                     -11.6       +6.4
   Nets rerouted                       --          6
   Untouched nets with the same wire   --          433 of 437
   Markers after detailed route        --          0
   Peak resident memory                --          1.6 GB
   Wall time                           --          34 s
   ==================================  ==========  ==========

The router's own lines on gcd::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:00:23, elapsed time = 00:00:16, memory = 1358.10 (MB), peak = 1538.25 (MB)

The four markers are in the gcd layout itself: a plain detailed_route on the unchanged 6_final.odb
finds the same four. Repairing them rewired four untouched nets (clk, clknet_0_clk, _009_,
net84), which the stage lists in wires_changed.txt. A separate dump of both databases agreed:
433 nets identical, the same four changed.

The list is checked before the database changes. Nine bad lists each stopped the stage with
exit status 1: an unknown edit (``edit list line 2: unknown edit 'move'``), a missing pin, a
missing instance, a master not in the libraries, a barred master (HB1xp67), load pins on two
nets, an output pin, a resize to other pins, and a list without edits.

Run on signoff12's final database
=================================

The input session read signoff12's final database, extracted it (101,161 nets) in 3 minutes at
3.2 GB, and reported the five endpoints in the func mode of constraints/func.sdc.

.. table:: The five endpoints before the edits (own extraction; no after figures were reached)

   ======================================================  =========  ==========
   Endpoint                                                Hold (ps)  Setup (ps)
   ======================================================  =========  ==========
   u_pass.subband_count[4]$_SDFFE_PP0P_/SI                 8.1        574.6
   u_quant.prd_cnt2[2][8]$_DFF_P_/SI                       8.7        664.0
   u_sinr.u_unsigned_mul.carry_row[34]$_DFF_P_/SI          8.2        682.0
   u_pass.u_frame_err_tx.holdoff_count[0]$_SDFFE_PP0P_/SI  5.4        516.0
   done_drop_count[4]$_SDFFE_PP0P_/SI                      9.2        575.6
   ======================================================  =========  ==========

Worst setup was +5.0 ps and worst hold +5.4 ps over the design. The five buffers were placed
and legalised (1.6 um of displacement in all, 0.4 um at most), and ten nets lost their wires.
The router did not reach its first pass. Both attempts were stopped by the watchdog at 12 GB,
the limit while another build's detailed route ran::

    [INFO DRT-0164] Number of unique instances = 612.
    [INFO DRT-0267] cpu time = 00:23:19, elapsed time = 00:05:50, memory = 2981.53 (MB), peak = 3015.78 (MB)
    [INFO DRT-0157] Number of guides:     946178
    [INFO DRT-0178] Init guide query.
    11:47:42 KILL rss_kb=12794764 over limit_kb=12582912

    [INFO DRT-0157] Number of guides:     283695
    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0184] Done with 130755 vertical wires in 9 frboxes and 93215 horizontal wires in 6 frboxes.
    12:19:53 KILL rss_kb=12653864 over limit_kb=12582912

Cause. The routed database keeps the first route's guides for every net, and the router loads
and track-assigns all of them before routing, although the nets that keep their wires need
none. In the first attempt all 946,178 guides took memory from 3.0 to 12.8 GB during the guide
query, after 5 min 50 s of pin access. The second attempt kept guides only for nets with a guide
within 20 um of a new cell, and was stopped after 8 min 40 s. That still left 27,388 nets, because long nets pass near every cell, and
track assignment over their 283,695 guides reached 12.7 GB. Clearing every other net's guides
is no cure. On gcd it left the router unable to reroute the nets that it rips up for markers,
and the markers rose from 4 to 99, with 316 untouched nets rewired.

Left open
=========

- No after figures, no routed output database and no list of nets kept were obtained on
  signoff12's final database. Nothing was written over the signed-off views.
- The peak of both attempts (12.8 and 12.7 GB) passed the 10 GB limit that other runs on this
  machine keep.
- Keeping guides only for nets that have a pin near a changed cell, not a guide, is the next
  thing to try. It has not been tried.
- The DRT-1231 retry (destroy the named nets' wires and route again) has never been triggered.
  Those nets would also have no guides once theirs are cleared.
- A resize whose pins keep their shapes (a Vt swap) keeps its wires. That path was not run,
  because the gcd database holds only RVT views.
- The gcd output was not run through sign-off. Its DRC and LVS are not checked beyond the
  router's own markers and check_antennas.
