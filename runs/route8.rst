==========================================================================
route8 and signoff11: port registers aimed at the mean of all registers
==========================================================================

The change (runs/route8.patch, written by ``git diff`` against commit 7d5a2f5, to which it
applies): the tree, scan and repair stages measure port registers from the mean clock arrival of
all the clock's flops, the mean that sign-off and the port budgets use, in place of the port
registers' own mean; the vt stage already did. The procedure ``register_means`` moves into
flow/clock_taps.tcl, with ``driving_registers``. Run from a clean checkout of that change, in an
empty build folder: ``make groute NUM_CORES=10``, then ``make signoff NUM_CORES=10`` in the same
folder once another run's detailed route had ended (two detailed routes at once would need 62 GB
of the machine's 47). Synthesis to placement were the same as route7's.

Port registers of ``clk``, worst offset from the mean of all registers, by the flow's placement
estimate (M5 clock wires) and on sign-off's extracted parasitics, in ps:

=================================== ============ ============ ==========================
Stage                               route7 SS/FF route8 SS/FF Note
=================================== ============ ============ ==========================
tree stage, with taps (estimate)    47.0 / 25.6  46.6 / 38.7  route8: one tap 46.6 early
repair stage, with taps (estimate)  47.1 / 26.5  25.7 / 25.5  that tap retapped, +18.2
global route (estimate)             47.1 / 26.5  25.9 / 25.5
final views (extracted, sign-off)   39.0 / 31.6  43.2 / 31.1  route7 after the vt swap
=================================== ============ ============ ==========================

signoff11: SIGNOFF PASS, 28 passed, record 20 of 20::

    pass port_skew/func/SS/clk: 0.043178 ns (at most 0.04445), rst$_SDFF_PN1_/CLK at 0.5437,
         mean 0.5005; 0 of 369 port registers over

Setup +13.0 ps (signoff10 +10.1), hold +7.4 ps (+7.2), clock slew 45.6 ps, power 67.27 mW,
101,557 placed cells, cell area 14,160 um2, wire 521,514 um, 0 router markers; detailed route
0 markers in 43 min. The project's checks all passed (reset 140 samples, floorplan, scan shift,
idle ratio 4.17%, Vt mix 41.74% RVT, 0.75% SLVT), make signoff status 0.

Diagnosis: by the estimate every port register lies within 25.9 ps of the mean, but on the
extracted wires rst and flush, two registers on the ungated root's branch ``clk_regs``, arrive
43.2 and 42.1 ps after it at SS. The estimate sets the whole tree late: the mean of all registers
is 555.5 ps at SS by the estimate and 500.5 ps extracted, 55 ps apart, while those two registers
came 38 ps earlier extracted than estimated; the estimate's error differs from branch to branch
by some 17 ps, most of the 25 ps window. With the later aim, route8's tree stage left rst on its
tree net (25.2 ps late by the estimate) and the repair stage tapped flush (26.3 to 17.8 ps by the
estimate). route7, aiming 15 ps earlier, had tapped both in the tree stage onto nets near the
root; on its extracted wires they were 14.2 and 19.0 ps late.

Decision: the change is not taken. Port skew is the block's tightest margin, and it fell from 5.5
ps (signoff10) to 1.3 ps; setup gained 2.9 ps. An aim at sign-off's mean helps only with an
estimate whose error does not differ from branch to branch by more than the margin: the next
step is to judge the tree and repair stages' taps on clock wires set to match extraction branch
by branch, or to move late port registers in the vt stage on the extracted wires as it already
moves early ones.
