=================================
Mayenne-CQI block specification
=================================

1. Design
=========

Mayenne-CQI is the channel-quality engine of a 4x4 MIMO handset modem. For every tone and
every rank and precoder hypothesis it receives the precoded channel, forms the MMSE Gram
matrix, factors it as L D L^H without square roots, derives the post-MMSE SINR of each
layer for a successive-cancellation receiver, maps each SINR to mutual information (MI),
accumulates MI per codeword and subband, and at the end of a pass sends CQI reports. It is
one flat level, ``cqi_engine``, on the ASAP7 kit, with six SRAM macros and 83,967 standard
cells at synthesis, and runs at 1.125 GHz (0.889 ns) at SS, 0.63 V, 100 C.

A tone-hypothesis (TH) takes 32 / LANES cycles, where LANES is the number of complex
multiply lanes in the Gram former and in the factor unit. LANES is 2, so a TH takes 16
cycles. A pass of 273 tones and 12 hypotheses is 3,276 TH, or 52,416 cycles (46.6 us) of
compute. Four such passes share a 500 us slot, so the engine is idle for more than half
of it. The ports, registers and report format are given in the interface specification.

This specification describes revision 3 of the block. The earlier revisions and what a driver
sees differently on them are listed in the Mayenne-CQI interface specification, section 1.

1.1 Size
--------

The plan put the block at about 50,000 standard cells. Synthesis at LANES = 2 gives 83,967
cells, 12,747 of them flip-flops (runs signoff9 and signoff12), and that count replaces the
planned size. Most of the excess is in the multipliers, because a two-stage 18x18 multiplier
maps to about 1,840 cells and the factor unit alone has ten (run synth1).

LANES stays 2. At LANES = 1 a TH takes 32 cycles and a pass 104,832 cycles (93.2 us), so
four passes take 373 us of the 500 us slot. The engine would then be idle for a quarter of
the slot instead of more than half, which the idle-power target of section 8 rests on, and a
pass would take nearly twice the throughput limit of section 5. LANES = 3 would need the
factor loop to admit a TH every 11 cycles, which its 16-cycle recirculation with four TH
interleaved does not give.

The cells and flip-flops of each unit in the synthesized netlist of run signoff12 are listed
below, as scripts/unit_census.py counts them. A flip-flop or macro carries its unit in its
name, either as a prefix (``u_gram.``) or as the top-level net that it drives, whose driving
instance the RTL gives. A gate that synthesis leaves unnamed counts to the unit whose
flip-flops and macros its outputs reach, and a gate that reaches more than one unit (973) or a
top-level output (88) is not attributed. The six macros are not included, and the total is
the synthesis's own count less the macros.

===================== ============== ======== ===========
Module                Instance          Cells  Flip-flops
===================== ============== ======== ===========
``reset_sync``        2 instances           8           4
``reg_port``          u_regs            2,603         570
``pass_ctrl``         u_pass            1,239         596
``clock_gate``        5 instances           5           0
``ch_ingress``        u_ingress         1,282         503
``ch_buffer``         u_ch_buffer       2,848         730
``gram_former``       u_gram           15,202       2,221
``factor_unit``       u_factor         24,800       3,020
``factor_store``      u_fstore            873         363
``sinr_unit``         u_sinr           11,411       1,471
``mi_mapper``         u_mapper          6,170       1,196
``mi_store``          u_mistore         1,236         229
``cqi_quantizer``     u_quant          14,266       1,535
``rpt_egress``        u_egress            963         309
Not attributed                          1,061           0
Total                                  83,967      12,747
===================== ============== ======== ===========

2. Data flow
============

The units are listed below in the order of the data, which is also their order from west
to east on the die.

================= ================================================================== ===============
Unit              Function                                                           Rate
================= ================================================================== ===============
``ch_ingress``    AXI4-Stream slave, skid buffer, framing and tag checks, void        1 beat a cycle
                  entries, beat b written to channel SRAM b
``ch_buffer``     Three 256x128 SRAMs as a ring of 256 TH, void flags, TH tags        1 TH / 16
``gram_former``   G = H^H H + sigma2 I in factor order, normalization                 1 TH / 16
``factor_unit``   L D L^H of G in one 16-cycle recirculation, four TH interleaved     1 TH / 16
``factor_store``  Two 256x128 SRAMs holding L and the pivot reciprocals               1 TH / 16
``sinr_unit``     Block inverses of L, per-layer log2(1 + SINR)                        1 TH / 16
``mi_mapper``     MI curves, sums per codeword, read-modify-write of the MI store     1 TH / 16
``mi_store``      One 256x64 SRAM of MI sums per hypothesis and subband               1 RMW / 16
``cqi_quantizer`` Wideband and subband CQI, differentials, report words               end of pass
``rpt_egress``    Report FIFO and stream output                                       1 word a cycle
``reg_port``      Register file on ``ctl_clk``                                        250 MHz
``pass_ctrl``     Start, setup capture, pass sequencing, events to the register port
================= ================================================================== ===============

TH arrive tone by tone and, within a tone, hypothesis by hypothesis. The ring stores no
tags. The reader of the ring gives each TH its hypothesis, subband and last-of-pass flag by
counting, and a void flag from a 256-bit array written by the ingress. Every unit passes
void TH through, so every unit counts the same entries, and the mapper skips their update.

3. Arithmetic
=============

3.1 Conventions
---------------

All values are integers with a stated number of fraction bits. RHE(x, n) is x / 2^n
rounded to the nearest integer, with ties to the even one. For n of 0 or less it is an
exact left shift. SAT(x, w) limits x to the range of a w-bit two's complement number and
USAT(x, w) to [0, 2^w - 1]. FLT(v) gives an unsigned v as an 18-bit mantissa m and a
shift x, with x = max(0, bitlen(v) - 18) and m = RHE(v, x). When the rounding gives
m = 2^18, m is halved and x incremented. FLT(0) is (0, 0).

The reference model (model/cqi_model.py) is the executable form of this section and is
bit-exact with the RTL.

3.2 Gram former
---------------

For hypothesis h with rank R, factor position k uses channel column PERM[k]. The exact Gram
entries are G[i][k] = sum over rows of conj(H[row][PERM[i]]) H[row][PERM[k]], for
k <= i < R, with SIGMA2 added to the diagonal. They fit 27 bits. The entries are then
scaled by a shift s = max(0, bitlen(D) - 17), where D is the largest diagonal entry below
position R. Each diagonal entry becomes USAT(RHE(G, s), 17) and each real and imaginary part
of an off-diagonal entry SAT(RHE(G, s), 18). Positions R to 3 are padding, with a diagonal
of 2^16 and off-diagonal entries of 0. Because the padding follows every used position, it
changes no result.

The Gram former uses LANES = 2 lanes of four real 12x12 multipliers. A lane forms one
complex product a cycle, or in its sum-of-squares mode a^2 + b^2 + c^2 + d^2, which is two
squared magnitudes. The ten unique entries need 24 complex products and 16 squared
magnitudes, so each lane spends 12 complex cycles and 4 sum-of-squares cycles on a TH.

3.3 Pivot reciprocal
--------------------

The reciprocal of a pivot d is formed in the boundary operation of the factor loop.

#. A pivot below 1 is raised to 1.
#. e = bitlen(d) - 1, and the mantissa is mn = d x 2^(16 - e), in [2^16, 2^17).
#. The seed y0 is entry (mn / 2^10) mod 64 of a 64-entry table,
   round(4096 / (1 + (i + 0.5) / 64)).
#. One Newton step: t = RHE(mn y0, 12), u = 2^17 - t, y1 = RHE(y0 u, 18), limited to
   [0, 1024].

1/d is then y1 x 2^-(10 + e). y1 has one integer bit and 10 fraction bits, so that
1/m = 1 is exact. The factor store keeps r_k = {e + s, y1} in 16 bits, with the exponent
in the upper 5 bits, so that r_k is the reciprocal of the unscaled pivot.

3.4 Factorization
-----------------

The factor order is the reverse of the decoding order, so codeword 2 leads and codeword 1
closes. For k from 0 to 3, with A the scaled Gram matrix as it is updated:

#. d_k = A[k][k], and (e_k, y1_k) is its reciprocal.
#. L[i][k] = SAT(RHE(A[i][k] y1_k, e_k - 1), 16) for each part, i > k. L has 11 fraction
   bits.
#. Diagonal update, i > k: (m, x) = FLT(\|A[i][k]|^2) and
   A[i][i] = SAT(A[i][i] - RHE(m y1_k, 10 + e_k - x), 18).
#. Off-diagonal update, k < j < i: the real part of A[i][j] loses
   RHE(Lr Ar + Li Ai, 11) and the imaginary part RHE(Li Ar - Lr Ai, 11), where L = L[i][k]
   and A = A[j][k], each then limited by SAT(., 18).

The diagonal update uses \|A[k+1][k]|^2, which is known before the reciprocal. On the way
to the next pivot only one real multiply then follows the reciprocal.

3.4.1 Factor loop schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^

The factor unit admits a TH once every 16 cycles. Its four column steps start 15 cycles
apart, so at any time four TH are in the loop, one in each column step. The recirculation
that carries a pivot to the next one takes the 15 cycles listed below, return path and
registers included. Cycles count from the start of a step.

======= ==============================================================
Cycle   Operation
======= ==============================================================
0       Pivot floor at 1, leading one
1       Normalization
2       Seed table
3 to 4  Product of the mantissa and the seed
5       Correction 2 - m y0
6 to 7  Product of the seed and the correction
8       Rounding to y1
9 to 10 Product of the squared magnitude and y1
11      Shift by 10 + e - x
12      Rounding
13      Subtraction and saturation
14      Return to the pivot register
======= ==============================================================

The column scaling and the trailing updates run on the two complex lanes off this path and
use 40 of the 128 multiplier slots of a frame. A TH takes 56 cycles from admission to its
write into the factor store.

3.5 SINR
--------

Codeword 2 holds positions [0, N2) and codeword 1 positions [N2, R). Because codeword 2
leads, the pivots of its block are exact for its layers alone, and its SINR is the one
after codeword 1 is cancelled. Codeword 1's block is the Schur complement, which gives its
SINR with every layer present. For each block the SINR unit forms the inverse of the
block's unit-lower part of L by forward substitution. Each entry is

  Linv[j][k] = SAT(RHE(-(L[j][k] x 2^11) - sum over m of L[j][m] Linv[m][k], 11), 18)

per part, for m from k+1 to j-1, with 11 fraction bits.

For each layer k of the block the unit then forms q_k, the sum over j from k to the end of
the block of \|Linv[j][k]|^2 r_j, as a floating sum. Each term has the mantissa m_j y1_j and
the exponent x_j - 32 - (e_j + s), where (m_j, x_j) = FLT(\|Linv[j][k]|^2) and \|Linv[k][k]|^2
is 2^22. A term with a zero mantissa is left out, and the others are aligned to the largest
exponent among them by RHE and added. With (ms, xs) = FLT(SIGMA2), (mq, xq) = FLT(sum) and
(mp, xp) = FLT(ms mq), the product p_k = SIGMA2 q_k equals mp x 2^(xp + xs + xq + E), where
E is that largest exponent. Since 1 + SINR = 1 / p, the unit gives t_k = -log2(p_k) with the
log taken by Mitchell's approximation. The integer part is the position of the leading one,
and the 10 fraction bits are the next bits of the mantissa, truncated. t_k is limited to
[0, 16383], so it has 4 integer and 10 fraction bits. SIGMA2 = 0 would give 16383 on every
layer, and a setup with SIGMA2 = 0 is refused at the start (interface specification,
section 4.4).

3.6 Mutual information
----------------------

Each layer's t selects one of 32 segments, each 0.5 wide, of the curve of its codeword's
modulation. With seg = t / 512 and f = t mod 512, the MI is
BASE[seg] + RHE(SLOPE[seg] f, 9), in bits per symbol with 12 fraction bits. The curves
approximate the modulation-limited MI as a smooth minimum of the capacity t and the bits
per symbol B (2, 4, 6 or 8):

  MI(t) = -log2(2^(-2t) + 2^(-2B)) / 2, limited to [0, B].

BASE holds the curve at the segment's start and SLOPE the rise to the next segment's start,
both rounded to 12 fraction bits. SLOPE[s] is BASE[s+1] - BASE[s], with BASE[32] the rounded
curve at t = 16. model/gen_tables.py writes the tables into rtl/cqi_tables_pkg.sv.

The MI of the layers of a codeword is summed for each TH. The mapper adds the two sums to
the MI word of (hypothesis, subband) at address hypothesis x 19 + subband, and to the
wideband sums of the hypothesis, which are kept in registers. The first update of an MI
word in a pass writes instead of adding, as a 228-bit touched vector records.

3.7 CQI
-------

The CQI of a sum S over N = tones x layers values is found by a four-step binary search
over the thresholds T[1] to T[15]. Starting from c = 0, for step 8, 4, 2 and 1, c is raised
by the step when S >= T[c + step] x N. With increasing thresholds this is the largest c with
an average MI of at least T[c]. For the wideband CQI, N counts every tone of the pass. For a
subband, N counts the tones of that subband, and the last subband can be shorter. Dropped TH
add nothing to S, and N is not reduced for them.

4. Memories
===========

All six memories are the kit's single-port ``fakeram_256x128`` and ``fakeram_256x64``
behind wrappers. Read data is valid in the cycle after the read only. Their Liberty is
typical-only, so timing through them carries a 10% derate, and every figure that rests on
them is an estimate.

The contents are listed below.

========== ================= ========= ====================================================
Instance   Macro             Word      Contents
========== ================= ========= ====================================================
u_ch0..2   fakeram_256x128   128 bits  Beat 0, 1 and 2 of a TH
u_fac0     fakeram_256x128   128 bits  L entries 0 to 3, 32 bits each as {imaginary, real}
u_fac1     fakeram_256x128   128 bits  L entries 4 and 5, then r_0 to r_3
u_mi       fakeram_256x64    64 bits   {codeword-2 sum, codeword-1 sum}, 32 bits each
========== ================= ========= ====================================================

The L entries are in the order (1,0), (2,0), (3,0), (2,1), (3,1), (3,2). The channel ring
reads first, and a colliding beat waits one cycle in the skid buffer. The factor store
writes first, because the factor loop cannot stall, and a colliding read goes out a cycle
later. The next read may go out in the cycle in which the SINR unit takes the held word, at
its phase 12 and its last use of that word, so the read has two cycles in which to reach the
SINR unit's frame start at phase 15. The loop writes at most once in 16 cycles, so no
alignment of the two frames costs the SINR unit a frame. The mapper and
the quantizer never use the MI store at the same time. The factor unit admits a TH only when
it can reserve one of eight factor-store entries, so a write never finds the store full. The
tags of the TH in the factor store are kept in registers beside it.

5. Throughput
=============

The throughput figure is the number of cycles from the first channel beat accepted to the
last report word transferred, for one 273-tone, 12-hypothesis pass with the report stream
always ready. Its limit is 52,875 cycles (47.0 us). The budget is given below.

================================================== ===========
Item                                               Cycles
================================================== ===========
3,276 TH at 16 cycles                              52,416
Fill: ingress, ring, Gram, factor, SINR, mapper    about 115
Drain: 228 MI words read once, 49 report words     about 240
Spare                                              about 100
Limit                                              52,875
================================================== ===========

The drain depends on reading each MI word once. The wideband sums are kept in registers
during the pass, and first-touch flags replace clearing the store by writes.

The limit holds for a pass after any earlier one, whatever alignment of the unit frames that
pass leaves. The bench's pass_rate test runs the full pass after a 40-tone pass at every
SB_SIZE from 15 to 31 (``make pass-rate``).

6. Clocks, resets and modes
===========================

The clocks are listed below.

========== ====================== ============= ============= =====================
Clock      Function               ``func``      ``shift``     Uncertainty
========== ====================== ============= ============= =====================
clk        Compute                0.889 ns      10 ns         27 ps setup, 8 ps hold
ctl_clk    Register port          4.0 ns        10 ns         100 ps setup, 8 ps hold
========== ====================== ============= ============= =====================

The two clocks are asynchronous. In ``func`` mode ``scan_en`` and ``test_mode`` are 0, and
in ``shift`` mode both are 1 and both clocks run at 100 MHz.

ASAP7 scan flip-flops have no asynchronous reset, so every register has a synchronous
reset. Each reset input passes a two-flop synchronizer of plain flip-flops, so clocks must
run during reset. Every unit clock gate is forced open while its domain is in reset, so that
the registers behind it see reset edges. Each domain's reset is synchronized into the other.
The event toggles to ``ctl_clk`` are cleared by the control reset alone, so a compute reset
neither makes nor loses an event, and their detectors report nothing while the control domain
is in reset. The detector of the ABORT toggle loads the synchronized value while either
domain is in reset and for four cycles after the control reset ends. The behaviour of each
reset alone is given in the interface specification.

The crossings between the domains are listed below.

==================== ============ =========================================================
Signal               Direction    Scheme
==================== ============ =========================================================
Start request        to clk       Level, two-flop synchronizer, four-phase with its acknowledge
Start acknowledge    to ctl_clk   Level, two-flop synchronizer
Captured setup       to clk       Held stable by the setup lock, copied in one cycle when the
                                  synchronized start request is seen
Events               to ctl_clk   Toggles, two-flop synchronizers, edge detectors
ABORT request        to clk       Toggle, two-flop synchronizer, edge detector
Busy                 to ctl_clk   Level, two-flop synchronizer
Drop and pass counts to ctl_clk   Held stable from one done event to the next, through a
                                  compute reset, and copied on the event
Reset of each domain both         Level, two-flop synchronizer
==================== ============ =========================================================

7. Floorplan
============

The core was sized from the synthesized cell area and the macro area at 54% utilization,
with an aspect ratio of 1.6: the frozen RTL's synthesis gave 11,493.2 um2 of cells and 7,724.6
um2 of macros, so the core is 238.626 x 149.310 um inside a 2.16 um margin, and the die
242.946 x 153.630 um. That outline is frozen: later revisions keep it and the pins' places, and
the floorplan reports the utilization that their netlist reaches.

The six macros stand on the south edge of the core, flush with it, in the order of the data
flow. Their pins are on the left edge on M4, so only R0 and MY are used. Pairs stand back to
back and share a logic channel between pin edges. The order from west to east is listed
below. The spare width of the core is shared equally by the west strip, the three channels
and the east strip, which gives channels of 27.65 um. The floorplan script stops when a
channel would be narrower than 20 um.

======================== =============== ================================================
Item                     Orientation     Function
======================== =============== ================================================
West strip                               Ingress and its skid buffer
u_ch0                    MY              Beat 0, pins facing east
Channel A                                Capture registers of u_ch0 and u_ch1
u_ch1, u_ch2             R0, MY          Beats 1 and 2, back to back
Channel B                                Capture registers of u_ch2 and u_fac0
u_fac0, u_fac1           R0, MY          Factor store, back to back
Channel C                                Capture registers of u_fac1 and u_mi
u_mi                     R0              MI store
East strip                               Quantizer and report egress
======================== =============== ================================================

Each macro has a 1 um keep-out, and the rows under it and its keep-out are cut. No row
narrower than 14 um is left beside a macro, because such rows get no taps. The band above the
macros holds the Gram former above channels A and B, the factor unit above the factor store,
and the SINR unit, mapper and quantizer toward the east.

The channel stream's pins are on the west edge and the report stream's on the east edge.
The register port, the clocks, the resets and the ports of scan chain 15 (the ``ctl_clk``
chain) are in the middle third of the north edge. The ports of chains 0 to 14 stand in pairs
on the north edge, each pair within 4 um of the centre of its fifteenth of the width, over
the strip that its chain covers. ``scan_en`` and ``test_mode`` are on the rest of the north
edge. Pins are on M4 and M5.

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M7
straps that are the block's supply pins. M8 and M9 belong to the chip. The macros' M4 supply
pins are joined by M5 straps over each macro. The static IR drop is analysed with feed points
on the M7 straps at a 20 um pitch, where the chip's M8 straps are assumed to cross.

8. Clock structure and power
============================

The ``clk`` pin is at the middle of the north edge. Six unit clock gates hang at the first
level of the tree, one at the root of each unit's branch: the ingress gate inside
``ch_ingress`` and five at the top (``u_cg_gram`` for the Gram former and the ring,
``u_cg_factor`` for the factor unit and store, ``u_cg_sinr``, ``u_cg_mapper`` for the mapper
and MI store, and ``u_cg_quant`` for the quantizer and egress). Registers below them are
gated again by clock gates that synthesis infers from register enables (135 in the first
synthesis). Each gate's test enable is ``scan_en``, and every unit gate is forced open while
its domain is in reset.

The tree builder places the unit gates itself, each as the first level below the trunk:
gates drawn beside the clock pin before the tree and gates drawn to the centre of their loads
ended at the same places, with the same clock arrival at each gate to 0.1 ps (runs cts1 and
cts2). The clock reaches the gates at 150 to 255 ps at SS and the registers below them at
about 520 to 600 ps, so each enable path, launched from those registers, loses the difference.
Timing repair works on those paths with the rest of the design; the run records give what
remains.

Scan chains are stitched after the clock tree is built. The flip-flops of each domain are
split into chains of equal length (chains 0 to 14 on ``clk``, in strips from west to east,
and chain 15 on ``ctl_clk``). Within a strip the chain runs down the west half and back up the
east half, so both ends are at the north edge beside the chain's ports. The order visits the
tree's leaf nets one after another: flip-flops that share a leaf follow each other, so a
shift path crosses the skew between two leaves only where the chain steps from one leaf to
the next. A synchronizer's first stage is followed by its own second stage, so no chain ends
on a first stage. The chains invert at every SDFH stage, since the cell has only ``QN``.

Standard-cell power while idle must stay within 14% of full load at TT, 0.7 V, 25 C, with
the workload's activity. Between passes every unit gate is closed. Timing is closed first
with LVT and SLVT cells where needed. Cells are then moved to RVT by slack until at least 35%
of cells are RVT and at most 25% SLVT, with setup and hold held at every corner.

9. Verification
===============

The reference model (model/cqi_model.py) is the executable form of section 3 and gives
the expected report words. tests/test_model.py holds the model to floating-point MMSE within
the Mitchell bound on well-conditioned channels, and checks the case of design review
finding 1.

Each unit has a self-checking bench under tests/unit/ that compares its outputs bit-exactly
with the model. The top-level bench, tb/cqi_engine_tb.sv, is written from this specification
and the interface specification. It compares every report word with the model in twelve runs,
listed below by their ``+test`` arguments.

================================ ==================================================================
Run                              Content
================================ ==================================================================
workload                         273 tones x 12 hypotheses at full rate, then idle; gives
                                 ``pass_cycles``
compute_reset, reset_after_pass  Compute reset alone during a pass and around a start, 0 to 27
                                 cycles after a pass, around a discarded frame and with a held
                                 start
control_reset, reset_handshake   Control reset alone during a pass, with a held start and an
                                 ignored write; ``reg_ack`` and ``rpt_valid`` at the first edge of
                                 a reset
backpressure, held_start         Start held during report backpressure, captured-register writes
                                 ignored; a held start behind a pass that cannot end
setup_writes                     Writes to captured registers during a pass
framing                          Misplaced ``ch_tlast``, tags out of range and order, void entries
small_setups                     One TH, one hypothesis, odd sizes, 19 subbands
abort, report_abort              Compute reset in mid-pass then a full pass, CTRL.ABORT cases,
                                 ABORT swept over 36 cycles around a report and during a stalled
                                 header
ranks, spatial_sign              Every rank and codeword split, design review finding 1, invalid
                                 setups, a spatial differential of -7
gate_wake                        Pauses long enough for the ingress clock gate to close
start_races                      Start writes around a minimum compute or control reset pulse
random                           Random small passes, gaps, backpressure and register traffic
================================ ==================================================================

The four-state reset check (tests/reset_check/) simulates the RTL in Icarus Verilog and
fails when a control output is unknown after both resets.
