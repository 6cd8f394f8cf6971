================================================================================
route6 and signoff7: chain ends chosen by clock arrival, and what sign-off found
================================================================================

route6: ``make final NUM_CORES=10 BUILD_DIR=build/cqi_r6`` on commit 5a633eb, a copy of route5's
build folder, so synthesis to the clock tree were kept (inputs unchanged). The scan stage chose
each chain's first and last flop by clock arrival, within 12 ps of the mean of the built tree's
port registers at both corners where one lay among the first 400 units of the order.

=========== ========= ========= ========= ========== =================================================
Stage       Setup ps  Hold ps   TNS ps    Overflow   Note
=========== ========= ========= ========= ========== =================================================
scan                                                 chain ends 0.7 to 20.9 ps from the means (up to
                                                     113.9 before), some taken 357 units down a chain
repair      -18.9     +13.1     -18.9                port registers 31.8 ps at worst (SS); 4,306 hold
                                                     buffers; 21,978 um2 (62%)
groute      -10.3     +14.3     -134.1    0
route                                                0 markers (42 min 33 s)
eco         +17.2     -0.5                           53 cells to RVT (extracted, -11.4 ps before)
vt          +17.2     -0.7                           RVT 41.51%, SLVT 0.78%
=========== ========= ========= ========= ========== =================================================

signoff7: ``make signoff NUM_CORES=12 BUILD_DIR=build/cqi_r6 SIGNOFF_ARGS=--record`` with an empty
signoff/pending, 1,038 s for the sign-off command; the record was not kept (the run failed)::

    FAIL  electrical   10 of 13 items passed
          fail slew/func/FF: 15 pins over; worst _106135_/A1 0.3254 ns (at most 0.32)
          fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[11], scan_in[13], scan_in[9]
    FAIL  slack        30 of 36 items passed
          fail hold/func/SS: -0.029707 ns (at least 0), scan_in[9] to u_sinr.entry_active[1][2]$_DFF_P_/SI;
               20 of 25884 endpoints miss
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.044763 ns (at most 0.04445), last_sent$_SDFF_PP0_/CLK at 0.4563,
               mean 0.5011; 2 of 367 port registers over
          fail slew/func/TT: 76.511 ps (at most 60), u_ingress.wake$_SDFF_PP0_/CLK; 5 of 12747 pins over
    SIGNOFF FAIL cqi_engine (not signed off): 25 passed; failed: slack, clocks, electrical

Passed among others: rtl (6 of 6), lvs, drc, routing, crossings, power (67.22 mW), ir (1.11%),
setup +23.4 ps (func, SS). The project's checks, by make signoff on the same views, all passed:
RESET CHECK PASS (140 samples), check_floorplan pass, scan shift PASS, IDLE RATIO PASS 4.19%,
VT MIX PASS 41.51% RVT and 0.78% SLVT.

Diagnosis
---------

* Port skew by the chain ends is gone: no chain end is among the misses. last_sent's group is:
  the repair stage tapped it from delaynet_10_clk after measuring the tap's overhead at another
  net (clknet_0_quant_clk_regs); it predicted 16.1 ps from the means, and the placement estimate of
  the finished stage puts it 31.7 ps early (32.1 ps late before the tap), sign-off 44.8 ps early.
* Input hold: the flow read the SDC before any wire parasitics, so at_mean_arrival chose as the
  port budgets' reference a register whose arrival lies about 50 ps after the true mean at SS.
  The flow then launched every input's hold data 50 ps late: on the routed database with the flow's
  own extraction, ch_tdata[8] to u_ingress.tail_data[8] had +40.1 ps and scan_in[9] +18.0 ps with
  the SDC read first, and -7.4 ps and -29.5 ps with the SDC read after the SPEF (sign-off: -8.4
  and -29.7). route5 met input hold by the hold buffers that its chain ends happened to carry.
* scan_in[9], [11] and [13] drove a flop's SI directly: those ports read nothing before stitching,
  so placement gave them no input buffer, and the chains that start there had no hold buffers.
* Clock slew: the tree stage's tap of u_ingress.wake drives 88.0 um of wire to one register from
  beside its source driver; signoff6 passed it with the same placement, signoff7 read 76.5 ps.
* Data slew at FF: one 116-load net (place16460, BUFx10) reads 0.321 to 0.325 ns at FF against 0.32,
  as on route5's views, which passed just under the limit.

Fixes (b0242db, 3f253a4 and d7c6c3c; run route7)
-------------------------------------------------

* repair, groute, eco and vt read the SDC once parasitics are loaded (placement estimate, or the
  extracted SPEF), so the reference register is the one at the mean.
* The scan stage takes each end nearest the natural end, within 80 um, among flops within 12 ps
  of the means (every end within 23 ps on this tree), and gives every scan_in an input buffer.
* The repair stage measures its taps once placed and undoes those that do not bring their group
  5 ps nearer the means; a port tap whose farthest register lies over 50 um away moves halfway
  between its source driver and its registers.
* Global route's repair_design keeps 10% of slew to spare.
