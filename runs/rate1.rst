======================================================================
rate1: full-size passes after a short pass, before and after the mend
======================================================================

Rate1 runs the bench's pass_rate test (``make pass-rate``: tests/pass_rate/run_pass_rate.sh,
Verilator, one thread) on the RTL before the factor store's read mend (commit 21178ba) and after
it (commit f515552), with the bench and probe of commit 68a2f1a. Each of its 48 points starts
from a power-up, runs a 40-tone, 12-hypothesis pass at SB_SIZE 3, and then the 273-tone,
12-hypothesis pass with every beat offered as soon as the previous one is taken and
``rpt_ready`` always high: at SB_SIZE 15 to 31 (17 points), then at SB_SIZE 15 with the first beat
held 65 to 95 cycles after the START write (31 points). The figure is the throughput figure of the
specification, section 5, from the first beat accepted to the last report word; every report is
checked bit for bit against the model. The probe (tests/pass_rate/rate_probe_tb.sv) counts, in
each pass, the SINR unit's frame starts lost with a word held in the factor store at its phase 12,
and the factor loop's admission slots lost with a full Gram bank at its phase 14.

1. Results
==========

============================== ============================ ==================================
Item                           Before the mend (21178ba)    After the mend (f515552)
============================== ============================ ==================================
Points within 52,875 cycles    44 of 48                     48 of 48
Full passes, cycles            52,717 to 105,139            52,717 to 52,819
Points that miss               SB_SIZE 16 (105,127 cycles); none
                               SB_SIZE 15 held 6, 22 and
                               23 cycles (105,139 each)
SINR frames lost (probe)       13,080 (3,270 in each of     0
                               the four passes)
Factor frames lost (probe)     0                            0
Verdict                        BENCH FAIL, PROBE FAIL       BENCH PASS, PROBE PASS
============================== ============================ ==================================

Every missing pass had the factor loop at its phase 9 when the SINR unit started a TH: the loop's
write falls on the SINR unit's phase 13, the only cycle in which the old store could issue the read
in time. After the mend, the factor loop's phase at a SINR start took all 16 values over the 48
full passes, and no frame was lost at any of them. The simulation took 230 s for 3.1 million
cycles.

2. Trial of the probe's factor count
====================================

The SINR count is seen to fail above. The factor count was tried on a copy of the RTL at
f515552 whose factor loop admits a TH only in a frame after one without an admission
(``capture`` ANDed with ``!frame_valid[0]``), which halves its rate. There every pass lost a
factor frame at nearly every TH (3,274 of 3,276 in a full pass, 478 of 480 in a short one), the
probe gave PROBE FAIL with 138,549 frames lost, and the bench gave BENCH FAIL: 36 full passes
took 105,117 to 105,218 cycles, and the bench's watchdog stopped the 37th at 4 ms.

3. What was not run
===================

The sign-off bench does not run pass_rate; the test is in ``make ci`` through ``make
pass-rate``. The 20-tone first pass after a reset that also showed 32 cycles a TH before the mend
is not a point of the test.
