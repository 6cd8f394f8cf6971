===================================================
signoff1: whole sign-off run on route2, first lines
===================================================

``signoff run signoff/cqi_engine.toml -D build=build/cqi_tie -j 8 --out build/signoff_tie`` was
started at 07:08 on the final views of route2 (no eco stage). The run had not ended when this
record was written, so it has no verdict and no report.json yet; drc, clocks, mutants and the
remaining groups were still running. The lines printed by then::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    7 of 10 items passed
          fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ctl_rst_sync.rst (ctl_clk) to
               u_pass.u_ctl_rst_rx.u_sync.stage1 (clk), u_rst_sync.rst (clk) to u_regs.u_pass_rst_rx.u_sync.stage1
          fail other/rst_n: rst_n, ctl_rst_n: matches no crossing that an earlier entry has not taken
          fail synchroniser/u_rst_sync.stage2: matches no crossing that an earlier entry has not taken
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.007411 ns, u_ingress.drop_count[6]/QN to u_pass.done_drop_count[6]/D;
               7 of 26436 endpoints miss, by 0.0272 ns in all
          fail hold/shift/FF: the same paths
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 168 points of power.sources

Setup passes in both modes at SS, TT and FF on the routed, extracted layout. The misses seen
so far and their causes:

- slack: seven hold endpoints at FF miss by up to 7.4 ps, all on the capture of the drop
  count. The eco stage, which repairs hold on extracted parasitics, was not run on this pass.
- structure: ``test_mode`` is a port that the RTL does not read (the scan muxes of the reset
  synchronizers use ``scan_en``); it needs an [[allow]] entry with that reason, or a use.
- crossings: the configuration's [[crossing]] entries for the resets do not match the
  crossing names in this netlist; each synchronized reset also crosses into the other domain's
  reset receiver, which needs an entry of scheme "reset".

The pending list (signoff/pending) waits for the run's verdict.
