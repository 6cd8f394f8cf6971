==========================
Mayenne-CQI design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. Each finding below gives the failing case, its
severity, the fix and the test or run that covers it. Severity S means that the block
would miss a requirement or could not be signed off, and M means a lost run or a later
redesign.

.. list-table::
   :header-rows: 1
   :widths: 4 34 4 30 28

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1
     - Rank 2, sigma2 = 0.1, h1 = (1,0,0,0) on codeword 1, h2 = (1,1,0,0) on codeword 2,
       factored with codeword 1 first. Codeword 2 reads SINR 10.9 where 20.0 is right.
     - S
     - Factor order is the reverse of the decoding order. Each codeword's SINR comes from
       the inverse of its own diagonal block of L.
     - tests/test_model.py (finding-1 case); bench run ``test=ranks``; SINR unit test
   * - 2
     - 24 complex products and 16 squared magnitudes on complex MAC lanes take 20 cycles a
       TH, and a pass 65,520 cycles.
     - S
     - Each lane is four real multipliers with a sum-of-squares mode: 12 complex and 4
       paired-square cycles, 16 in all.
     - ``FIGURE pass_cycles`` of ``test=workload``; 16-cycle rate check in the Gram unit test
   * - 3
     - With write priority the first ring read waits until the ring is full, about
       53,540 cycles a pass.
     - S
     - The ring reads first, and a colliding beat waits one cycle in the skid buffer.
     - ``test=workload`` at full input rate; ingress unit test (read/write collision)
   * - 4
     - A quantizer that reads the 228 MI words twice, or clears them by writing, ends near
       53,000 cycles.
     - S
     - Wideband sums in registers, one read of each MI word, first-touch flags.
     - ``FIGURE pass_cycles`` of ``test=workload``; drain cycles in the back-end unit test
   * - 5
     - SRAM clock 60 ps late raises the hold requirement on 764 inputs by about 80 ps.
     - M
     - The SRAM branch is about 60 ps early.
     - Clock tree runs cts1 and cts2, and lead1 on the routed views: every SRAM branch 50 to 78
       ps early at FF, SRAM input hold +14.6 ps at worst, no hold buffer on an SRAM input
       (runs/lead1.rst)
   * - 6
     - A reset of one domain makes a false start or done edge from a toggle.
     - S
     - Each reset is synchronized into the other domain. Event toggles are cleared only by
       the control reset, and their detectors report nothing during it. The ABORT detector
       loads during either reset. Start is a four-phase level handshake, acknowledged once
       held.
     - ``test=compute_reset``, ``test=control_reset``, ``test=start_races``; control unit test
   * - 7
     - Registers behind a closed clock gate never see a synchronous reset.
     - S
     - Every unit gate is forced open while its domain is in reset.
     - Four-state reset check; gate simulation from random starts (sign-off ``gatesim``)
   * - 8
     - Passes share setup, thresholds and MI words when a start arrives during a pass.
     - S
     - One capture of the whole setup; a start is held until the previous pass's last report
       word; writes to captured registers are ignored while STATUS.START_PENDING reads 1.
     - ``test=backpressure``, ``test=setup_writes``, ``test=held_start``
   * - 9
     - A ``ch_tlast`` on beat 1 misframes every later TH; a ready gated by an asynchronous
       reset can fall in the neighbour's setup window.
     - S
     - Framing and tag checks with void entries; synchronous reset gating of ready and
       acknowledge; a header word.
     - ``test=framing``; ingress unit test
   * - 10
     - Gate-level simulation fills the MI SRAM at random, and an aborted pass leaves sums.
     - S
     - A 228-bit touched vector cleared at capture and by reset; untouched words read as 0.
     - ``test=abort``; sign-off ``gatesim``
   * - 11
     - ``ch_tready`` on the ungated root is 150 to 200 ps from the gated ingress registers.
     - M
     - The port registers of each stream sit on one gated branch.
     - Sign-off ``clocks`` at every corner: port-register skew 39.0 ps at most, 0 of 367 port
       registers over the limit (signoff9)
   * - 12
     - LANES = 3 does not fit the 16-cycle loop, and LANES = 1 takes 104,832 cycles.
     - M
     - LANES = 2.
     - First synthesis cell count, recorded in runs/
   * - 13
     - Tags carried through the ring cost about 3,300 flip-flops, and hypothesis 13 aliases.
     - M
     - Fixed arrival order, counters give the tags, and the ingress checks ``ch_tuser``.
     - ``test=framing``

2. Lesser points
================

The lesser points of the review are settled in the specification as listed below.

================================================== =================================================
Point                                              Where it is settled
================================================== =================================================
Reciprocal format, floor for a zero pivot          Specification, section 3.3
G_ii up to 2^25 needs 27 bits                      Specification, section 3.2
Codeword 2 fields at rank 1                        Interface specification, section 3 (zero)
Quantizer starts after the last MI write retires   Specification, section 5; back-end unit test
Setup validation                                   Interface specification, section 4.4
Capture completes before a write can land          Interface specification, section 4.4 (setup lock)
Interrupt set and clear in one cycle               Interface specification, section 4.3 (set wins)
Clocks in shift mode, ``ctl_clk`` flops' own chain Specification, section 6
fakeram output valid one cycle                     Specification, section 4
M7 feed pitch is an assumption                     Integration notes
================================================== =================================================

3. Second review
================

A second reading of the plan gave the cases below. Each is answered in the design and
covered by a test.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - No.
     - Failing case
     - Answer
     - Covered by
   * - 1
     - One dropped TH shifts the hypothesis and tone of every later TH, because readers
       count ring entries.
     - A dropped TH takes a void ring entry, which every unit passes and the mapper skips.
     - ``test=framing``
   * - 2
     - Setup registers change between a START write and the capture, so the pass uses a
       later or mixed setup.
     - While STATUS.START_PENDING reads 1, from each START acknowledge until its capture is
       signalled back, writes to captured registers and a further START are acknowledged at
       once and ignored, so the pass uses the setup of its START write and no access waits for
       the capture. A
       control reset cancels a held start.
     - ``test=held_start``, ``test=control_reset``
   * - 3
     - One missing ``ch_tlast`` discards the rest of the pass and hangs it.
     - A frame of the wrong length is discarded alone. The next correct frame resets the
       expected index, and missing TH become void entries. CTRL.ABORT ends a pass whose
       last TH never arrives.
     - ``test=framing``
   * - 4
     - A beat accepted while the ingress clock gate is still closed is lost.
     - ``ch_tready`` falls before the gate closes and rises only while it is open.
     - ``test=gate_wake``; ingress unit test
   * - 5
     - A start acknowledged as a compute reset begins is lost without status.
     - A start is acknowledged only once the compute domain holds it, and a request not yet
       held survives the reset.
     - ``test=start_races``
