=====================================
Mayenne-CQI interface specification
=====================================

1. Ports
========

The engine has two clock domains. The compute domain runs on ``clk`` at 1.125 GHz and
serves the channel stream and the report stream. The control domain runs on ``ctl_clk``
at 250 MHz and serves the register port. The two clocks are asynchronous.

Every output is driven from a register, with four exceptions. ``ch_tready`` is its register
masked by the compute reset and by the flush of an ABORT, ``rpt_valid`` its register masked by
the compute reset, and ``reg_ack`` its register masked by the control reset. The masks are
registers of the same clock, so no output changes between clock edges. ``scan_out`` is tied to
0 in the RTL, and scan stitching connects each bit to the last flip-flop of its chain.

This specification describes revision 3 of the block, whose ID register reads 32'h4351_4903.
Earlier revisions have the same ports and register map. What a driver sees differently on
them is listed below.

======== ============== ========================================================================
Revision ID             Difference from revision 3
======== ============== ========================================================================
1        32'h4351_4901  The setup check accepts SIGMA2 = 0. Every difference of revision 2
                        applies as well.
2        32'h4351_4902  * An ABORT can cut a report already begun, and the pass then gives no
                          DONE.
                        * A write to a captured register, or a START, while a start is held
                          is not acknowledged until the capture.
                        * ``reg_ack`` can be high in the first cycle of a control reset.
                        * The spatial differential is CQI2 less CQI1.
                        * A compute reset just after a pass can lose its DONE or an error
                          event, set ABORTED, or load PASS_COUNT and DROP_COUNT as 0.
======== ============== ========================================================================

The ports are listed below by interface.

============== ===== ====== ========== ==================================================
Port           Dir   Width  Clock      Function
============== ===== ====== ========== ==================================================
clk            in    1                 Compute clock
rst_n          in    1                 Compute reset, active low
ctl_clk        in    1                 Register port clock
ctl_rst_n      in    1                 Control reset, active low
ch_tdata       in    128    clk        Channel beat
ch_tuser       in    16     clk        Tag: hypothesis [3:0], tone [12:4], zero [15:13]
ch_tlast       in    1      clk        Third beat of a tone-hypothesis
ch_tvalid      in    1      clk        Beat valid
ch_tready      out   1      clk        Beat accepted when high with ``ch_tvalid``
rpt_data       out   32     clk        Report word
rpt_last       out   1      clk        Last word of a pass
rpt_valid      out   1      clk        Report word valid
rpt_ready      in    1      clk        Report word accepted when high with ``rpt_valid``
reg_req        in    1      ctl_clk    Register request
reg_we         in    1      ctl_clk    Write when high, read when low
reg_addr       in    8      ctl_clk    Word address
reg_wdata      in    32     ctl_clk    Write data
reg_ack        out   1      ctl_clk    Acknowledge, one cycle
reg_rdata      out   32     ctl_clk    Read data, valid with ``reg_ack``
reg_irq        out   1      ctl_clk    Interrupt, active high level
scan_en        in    1                 Scan shift enable, 0 in functional mode
test_mode      in    1                 Test mode, 0 in functional mode
scan_in        in    16                Scan chain inputs
scan_out       out   16                Scan chain outputs
============== ===== ====== ========== ==================================================

2. Channel stream
=================

2.1 Beats and tone-hypotheses
-----------------------------

The channel estimator sends one tone-hypothesis (TH) as three beats of an AXI4-Stream.
A beat is transferred on a rising edge of ``clk`` where ``ch_tvalid`` and ``ch_tready``
are both high. The three beats form a 384-bit word W, with beat b in W[128b+127:128b].
Entry e (0 to 15) of the channel matrix is W[24e+23:24e]. Its real part is bits [11:0]
of the entry and its imaginary part bits [23:12], both 12-bit two's complement with
11 fraction bits. Entry e holds H[e/4][e mod 4], where the row is the receive antenna
and the column the precoded layer before permutation.

The tag on ``ch_tuser`` is read on the first beat of a TH. It carries the hypothesis in
bits [3:0] and the tone in bits [12:4]. Bits [15:13] must be zero. ``ch_tlast`` must be
high on the third beat and low on the first two.

Within a pass, TH arrive tone by tone, and within a tone hypothesis by hypothesis. The
index of a TH is n = tone x NUM_HYP + hypothesis.

2.2 Framing and tag errors
--------------------------

The ingress splits the beat sequence into frames. A frame is the beats up to and
including one with ``ch_tlast`` high. The ingress keeps the expected index x, which
starts at 0 for every pass. A frame is accepted when all of the following hold:

* it has exactly three beats,
* ``ch_tuser[15:13]`` is zero, the hypothesis is below NUM_HYP and the tone below NUM_TONES,
* its index n is at least x.

When n is above x, the TH x to n-1 are missing. Each is entered in the ring as a void
entry, is counted as dropped, and makes no contribution to any sum. TAG_ERR is set. The
frame itself is then entered at index n, and x becomes n+1.

A frame that fails any other test is discarded and x is left unchanged. FRAME_ERR is set
for a frame of the wrong length and TAG_ERR for a tag out of range or out of order. Note
that the void entries for a gap are entered at the first beat of the frame. If that frame
then proves to have the wrong length, the void entries stay and x becomes n, so the lost
TH is filled in as void when a later frame arrives.

The channel input of a pass ends when x reaches NUM_TONES x NUM_HYP. A pass whose last TH
never arrives in a correct frame does not end by itself. Software ends it with CTRL.ABORT.
An ABORT or a compute reset discards a partly received frame, and the next pass opens a frame
at its first beat.

``ch_tready`` is low while the compute domain is in reset (section 5), while no pass is
running and after the channel input of the running pass has ended. It is also low while the
ring of 256 TH is full. The ingress clock gate is closed between bursts of beats.
While the ingress gate is closed, ``ch_tready`` rises in the second ``clk`` cycle after the one
in which ``ch_tvalid`` rises, so the first beat is transferred at the third rising edge of
``clk`` after ``ch_tvalid`` rises.

2.3 Ring read against write
---------------------------

Each channel beat is written to its own SRAM, and the Gram former reads all three at
once. When a write and a read meet on one SRAM in the same cycle, the read is served and
the beat waits one cycle in the skid buffer. The outcome is the same either way, because
the write and the read never address one entry at the same time.

3. Report stream
================

The report stream is a 32-bit valid/ready stream. A word is transferred on a rising edge
of ``clk`` where ``rpt_valid`` and ``rpt_ready`` are both high. While ``rpt_valid`` is
high and ``rpt_ready`` low, the word and ``rpt_last`` are held. A pass sends one header
word and four words for each hypothesis. ``rpt_last`` is high on the final word.

The header word has the layout below.

======== ========================================================================
Bits     Field
======== ========================================================================
[31:28]  4'hC
[27:24]  NUM_HYP
[23:21]  0
[20:16]  NSB, the number of subbands, NUM_TONES / SB_SIZE rounded up
[15:8]   Pass sequence number, counting completed passes from 0 after a compute reset,
         modulo 256. An aborted or refused pass takes no number.
[7:0]    TH dropped in the pass, saturated at 255
======== ========================================================================

For each hypothesis h, in order from 0, four words follow. The first word is the
wideband word.

======== ========================================================================
Bits     Field
======== ========================================================================
[3:0]    CQI1, the wideband CQI of codeword 1
[7:4]    CQI2, the wideband CQI of codeword 2, 0 when N2 = 0
[10:8]   Spatial differential of codeword 2, 0 when N2 = 0
[11]     1 when the hypothesis has two codewords
[15:12]  h
[17:16]  RANK - 1
[19:18]  N1 - 1
[31:20]  0
======== ========================================================================

The next three words carry the 76-bit subband vector V as V[31:0], V[63:32] and, in bits
[11:0] of the last, V[75:64]. V[2s+1:2s] holds the codeword-1 differential of subband s
and V[38+2s+1:38+2s] that of codeword 2, for s from 0 to 18. Fields of subbands at or
above NSB, and the codeword-2 fields of a single-codeword hypothesis, are 0.

The two differentials are coded as follows.

============== ================================ ===================================
Code           Subband differential (2 bits)    Spatial differential (3 bits)
============== ================================ ===================================
0              0                                0
1              +1                               +1
2              +2 or more                       +2
3              -1 or less                       +3 or more
4                                               -4 or less
5                                               -3
6                                               -2
7                                               -1
============== ================================ ===================================

The subband differential is the subband CQI less the wideband CQI of the same codeword.
The spatial differential is CQI1 less CQI2 (TS 36.213, section 7.2).

4. Register port
================

4.1 Protocol
------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until it samples ``reg_ack`` high. The port answers with ``reg_ack`` high for exactly
one ``ctl_clk`` cycle, at the earliest in the cycle after it first samples the request.
For a read, ``reg_rdata`` is valid in that cycle. For a write it is zero. A request
sampled while ``reg_ack`` is high is not taken as a new request, so the requester may
keep ``reg_req`` high in the cycle after the acknowledge and present the next access.
An access takes at least two cycles.

The port withholds the acknowledge of a START write that takes effect until the compute
domain holds the start (section 4.4). ``reg_ack`` is low while the control domain is in reset
(section 5). Unmapped addresses read as zero and ignore writes, and writes to read-only
registers are ignored. Both are acknowledged.

4.2 Register map
----------------

The registers are listed below. Captured registers are copied by the compute domain at
the start of a pass. Bits outside the listed fields read as 0 and ignore writes.

======= ============ ========= ===================================================== ==============
Address Name         Access    Fields                                                Reset
======= ============ ========= ===================================================== ==============
0x00    ID           RO        [31:0] identifier                                     32'h4351_4903
0x01    CTRL         WO        [0] START, [1] ABORT, read as 0                       0
0x02    STATUS       RO, W1C   see section 4.3                                       0
0x03    IRQ_EN       RW        [6:2] interrupt enables for STATUS[6:2]               0
0x04    PASS_CFG     RW, capt. [8:0] NUM_TONES, [19:16] NUM_HYP, [28:24] SB_SIZE      273, 12, 15
0x05    SIGMA2       RW, capt. [23:0] noise variance, LSB 2^-22                      24'h001000
0x06    DROP_COUNT   RO        [11:0] TH dropped in the last completed pass,         0
                               saturated at 4095, loaded at its DONE
0x07    PASS_COUNT   RO        [7:0] sequence number of the last completed pass      0
                               plus one, modulo 256, loaded at its DONE
0x08    THRESH0..7   RW, capt. CQI thresholds, two per word                          see 4.5
to 0x0F
0x10    HYP_CFG0..11 RW, capt. per-hypothesis setup, see 4.6                         see 4.6
to 0x1B
======= ============ ========= ===================================================== ==============

4.3 Status and interrupt
------------------------

STATUS holds two live bits and five sticky bits. Sticky bits are cleared by writing 1.
When an event sets a bit in the same cycle as a write clears it, the bit is set.

===== ============== ===================================================================
Bit   Name           Meaning
===== ============== ===================================================================
0     BUSY           A pass is running, from its capture until its last report word is
                     transferred (synchronized, read only)
1     START_PENDING  A START was acknowledged and its capture is not yet signalled back
                     (the setup lock, section 4.4)
2     DONE           The last report word of a pass was transferred
3     ABORTED        A pass was ended by ABORT or a compute reset, or a held start was
                     dropped by a compute reset
4     FRAME_ERR      A frame of the wrong length was discarded
5     TAG_ERR        A tag was out of range or out of order, or TH were missing
6     SETUP_ERR      A start was refused because the setup was invalid (section 4.4)
===== ============== ===================================================================

``reg_irq`` is the OR of STATUS[i] AND IRQ_EN[i] for i from 2 to 6, from a register.

4.4 Start, capture and the setup lock
-------------------------------------

Writing 1 to CTRL.START requests a pass. A START that takes effect is acknowledged only once
the compute domain holds the start, which takes a short handshake between the domains. A start
is held until the running pass has transferred its last report word. It is then captured. At
capture the compute domain copies PASS_CFG, SIGMA2, THRESH0 to THRESH7 and HYP_CFG0 to
HYP_CFG11 in one cycle, checks the setup and starts the pass.

The setup is locked while STATUS.START_PENDING reads 1: from each acknowledged START until its
capture is signalled back, which takes a few ctl_clk cycles also when the start is captured at
once. A write to a captured register is then acknowledged at once and ignored. A START is also
acknowledged at once and ignored, because the acknowledged start already requests a pass with
the same setup. An ABORT bit in the same CTRL write still acts. The pass therefore uses the
setup present at its START write, no access waits on an event that only a later access can
cause, and the ABORT that ends a pass which cannot end by itself can always be presented.
Reads, and writes to other registers, are served. Software must wait for START_PENDING to clear
before it writes the setup or the START of the next pass. A write to a captured register while
START_PENDING reads 0 completes at once. It changes the register and not the running pass.

The setup is valid when NUM_TONES is at least 1, NUM_HYP is 1 to 12, SB_SIZE is at least
1, 19 x SB_SIZE is at least NUM_TONES, N1 is at most RANK for every hypothesis below
NUM_HYP, and SIGMA2 is not 0. An invalid setup consumes the start, sets SETUP_ERR and sends
no report.

SIGMA2 = 0 is refused because it saturates every SINR at 16383 (Mayenne-CQI block
specification, section 3.5). Every codeword would then report the highest CQI that its
modulation can reach, whatever the channel, and link adaptation would take that report as
valid.

Before the quantizer of the running pass has started, CTRL.ABORT ends the pass at once. The
pipeline and the ring are emptied, no report word is sent, ABORTED is set and the pass takes no
sequence number. The quantizer starts once every TH of the pass has left the MI mapper. An
ABORT that arrives after that has no effect. The pass completes, its report is sent whole, DONE
is set and the pass takes its sequence number. An ABORT therefore never cuts a report short. It
keeps the register file and a held start. With no pass running, ABORT has no effect. When START
and ABORT are written together, the ABORT acts as above and the START then requests a pass,
unless START_PENDING reads 1.

4.5 Thresholds
--------------

THRESHn holds threshold T[2n+1] in bits [15:0] and T[2n+2] in bits [31:16], for n from
0 to 7. THRESH7[31:16] is not used and reads as zero. Thresholds are unsigned mutual
information per layer and tone, in bits per symbol with 12 fraction bits. The reset values
are the spectral efficiencies of CQI 1 to 15 of the usual 4-bit CQI table (T[1] = 624,
T[15] = 22752).

4.6 Hypothesis setup
--------------------

HYP_CFGh describes hypothesis h. The fields are listed below.

======== ====== ===================================================== =============
Bits     Name   Meaning                                               Reset
======== ====== ===================================================== =============
[1:0]    RANK   Rank less 1                                           3 (rank 4)
[3:2]    N1     Layers of codeword 1, less 1, at most RANK            1 (2 layers)
[11:4]   PERM   Channel column at factor position k in [2k+1:2k]      8'b11_10_01_00
[13:12]  MOD1   Modulation of codeword 1                              2 (64QAM)
[15:14]  MOD2   Modulation of codeword 2                              2 (64QAM)
[31:16]  0
======== ====== ===================================================== =============

The modulations are coded 0 for QPSK, 1 for 16QAM, 2 for 64QAM and 3 for 256QAM.
Codeword 2 holds the N2 = RANK - N1 layers at factor positions 0 to N2-1, and codeword 1
the layers at positions N2 to RANK-1. Codeword 1 is decoded first with every layer present,
and codeword 2 after codeword 1 is cancelled.

5. Resets
=========

Each reset input is sampled by a two-flop synchronizer in its own domain, so both clocks
must run during reset. The reset takes effect at the first clock edge that samples it low
and ends two edges after it rises. A reset pulse must last at least three ``ctl_clk``
cycles (12 ns).

``reg_ack``, ``ch_tready`` and ``rpt_valid`` are low from the first edge at which their
domain is in reset, because the reset masks each of them (section 1). A report word
transferred at that first edge itself still counts for its pass.

A compute reset alone ends the running pass and empties the ring, the factor store, the MI
store's touched flags and the report FIFO. A pass whose last report word was transferred by
the first edge of the reset is completed, with DONE set and the counts loaded. ABORTED is set
for a pass found running at that edge and for a held start (START_PENDING). A held start is
dropped and the setup lock is released. Every event that the compute domain made before the
reset reaches STATUS, and no start, done or error event is made by the reset itself. The
ingress judges a tag one ``clk`` edge after the first beat of its frame is transferred, and
the length two edges after the last beat, or later while the ring write waits. A frame that is
still being judged at the first edge of the reset is discarded with no FRAME_ERR or TAG_ERR.
The register file keeps its values, PASS_COUNT and DROP_COUNT included, which change only at a
DONE. Sequence numbers restart from 0. A START that was written and not yet acknowledged when
the compute reset began stays requested, and is held once the compute domain leaves reset.

A control reset alone returns the register file to its reset values and clears the
setup lock. A start held and not yet captured is cancelled. A running pass completes with
the setup it captured, and its report is sent. Its DONE event is lost when it falls inside
the control reset. No event is made by the reset itself.

6. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one resource.

========================================================== ========================================
Requests                                                   Outcome
========================================================== ========================================
Ring read and beat write                                   Read first, beat waits one cycle in the
                                                           skid buffer
Factor store write and read                                Write first, the SINR unit waits
MI store, mapper and quantizer                             Mapper first. They do not overlap in a
                                                           pass, so the order is free
START while a pass runs, START_PENDING clear               Held, captured after the last report
                                                           word of the pass
START while START_PENDING is set                           Acknowledged at once and ignored. An
                                                           ABORT in the same write acts
Captured register write, START_PENDING set                 Acknowledged at once and ignored
Captured register write during a pass, START_PENDING clear Done at once, the running pass is
                                                           unaffected
STATUS set and W1C in one cycle                            Set wins
START and ABORT in one write                               ABORT acts first, then the start is
                                                           requested, unless START_PENDING is set
ABORT after the quantizer has started                      No effect. The pass completes and its
                                                           report is sent whole
ABORT with no pass                                         No effect
========================================================== ========================================
