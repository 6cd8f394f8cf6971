===========================================================
cts2: clock tree, scan stitched by clock leaf, then repair
===========================================================

The database of place3 took three stages on eight threads: flow/cts.tcl (the tree and the SRAM
taps, 5 minutes), flow/scan_stitch.tcl (the chains, stitched on the built tree, 15 seconds)
and flow/repair.tcl (setup and hold repair at SS and FF, 31 minutes).

Changes against cts1, each from a cause found there:

- Scan ports are timed against the clock of their own chain, and chain 15 is the ``ctl_clk``
  chain. cts1's worst endpoint (``scan_in[8]`` held to the 889 ps crossing bound) is gone.
- Chains are stitched after the tree, leaf net by leaf net, so that neighbours share a clock
  leaf. Each chain now steps between leaves 87 to 114 times in 830 flip-flops::

    chain  0  clock clk      length  830  leaf steps   97  scan_in[0]  scan_out[0]
    chain  7  clock clk      length  830  leaf steps  113  scan_in[7]  scan_out[7]
    chain 15  clock ctl_clk  length  572  leaf steps   71  scan_in[15]  scan_out[15]

- The unit gates are left to the tree builder. An experiment on cts1's placed database drew
  them to the centre of their loads before the tree: the builder put them back where cts1 had
  them, and every gate's clock arrival was the same to 0.1 ps (u_cg_factor 148.6 ps at SS,
  u_cg_mapper 255.1 ps). cts1's move beside the pin had no effect either.

Tree and taps (fast and slow arrival of the registers that drive each macro, and the macro's
lead over them)::

    u_ch_buffer.u_ch0.u_macro   fast: registers 324.0 ps, macro lead 68.1 ps  slow: 593.7 ps, lead 125.0 ps
    u_ch_buffer.u_ch1.u_macro   fast: registers 324.0 ps, macro lead 85.7 ps  slow: 593.7 ps, lead 154.0 ps
    u_ch_buffer.u_ch2.u_macro   fast: registers 324.0 ps, macro lead 91.7 ps  slow: 593.7 ps, lead 179.2 ps
    u_fstore.u_fac0.u_macro     fast: registers 298.3 ps, macro lead 31.9 ps  slow: 550.0 ps, lead 76.1 ps
    u_fstore.u_fac1.u_macro     fast: registers 308.5 ps, macro lead 48.5 ps  slow: 561.7 ps, lead 97.0 ps
    u_mistore.u_mi.u_macro      fast: registers 336.6 ps, macro lead 63.5 ps  slow: 595.5 ps, lead 111.7 ps

Repair::

    worst slack max -306.4     (before repair; u_cg_factor.u_icg/ENA from u_rst_sync.rst)
    worst slack min -197.2
    0*    | ... | -156.535 | -3801.0 | -7077.4 | 923 | u_ingress.u_cg_ingress.u_icg/ENA
    final | 0 | 744 | 48 | 1 | 59 | +0.0% | -39.604 | -530.5 | -3774.1 | 423 | u_quant.prd_prod2[3][23]/D
    [INFO RSZ-0046] Found 2655 endpoints with hold violations.
    final | 0 | 5426 | 0 | +1.8% | 15.009 | 0.000 | u_gram.lanes[1].u_lane.y[2][11]/SI
    hold buffers on SRAM inputs: 78      (all on u_fac0, whose tap leads by 31.9 ps at FF)
    worst slack max -38.2
    worst slack min 13.3
    tns max -398.6
    Design area 22235 um^2 62% utilization.

Against cts1: hold buffers from 12,581 to 5,426, utilization from 64% to 62%, setup from
-244.7 ps to -38.2 ps at SS. The unit gates' enable paths, which lose 300 to 500 ps of
insertion delay (the gate clocks arrive at 145 to 255 ps at SS, the registers at about 600),
were repaired; the worst path is now a quantizer product (u_quant.prd_prod2), with an
OA211x2 cell of 240 ps on it. The clock reaches ``u_fac0`` only 31.9 ps before its
drivers at FF, under the planned 60 ps, which set its 78 hold buffers.
