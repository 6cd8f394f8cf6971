// ----------------------------------------------------------------------------
// rate_probe_tb.sv
// Frames lost between fixed-phase units while the upstream unit holds a TH
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rate_probe_tb;

  cqi_engine_tb bench ();

  // A frame is lost at a unit's start slot when it starts no TH although the unit before it has
  // held one long enough to hand over, and nothing after the unit is full:
  //   SINR unit: the factor store holds a word at the SINR unit's phase 12 (read pointer short of
  //   the write pointer, or a read pending), and no TH begins at phase 15 with a free entry.
  //   Factor loop: the Gram former holds a full bank at the loop's phase 14, and no TH is
  //   admitted at phase 15 with a credit free.
  // Counts are per pass, from the pass status rising to its fall.

  localparam int PASSES = 128;

  int  pass_index = -1;
  int  sinr_lost   [PASSES];
  int  factor_lost [PASSES];
  int  sinr_begins [PASSES];
  int  offset_seen [PASSES];
  bit  busy_q      = 1'b0;
  bit  store_held  = 1'b0;
  bit  bank_held   = 1'b0;

  initial begin
    for (int p = 0; p < PASSES; p++) begin
      sinr_lost[p]   = 0;
      factor_lost[p] = 0;
      sinr_begins[p] = 0;
      offset_seen[p] = -1;
    end
  end

  always @(posedge bench.dut.clk) begin
    busy_q <= bench.dut.pass_busy;
    if (bench.dut.pass_busy && !busy_q && pass_index < PASSES - 1) pass_index <= pass_index + 1;
    if (bench.dut.pass_busy && pass_index >= 0) begin
      if (bench.dut.u_sinr.phase == 4'd12)
        store_held <= bench.dut.u_fstore.write_pointer != bench.dut.u_fstore.read_pointer
                      || bench.dut.u_fstore.read_pending;
      if (bench.dut.u_sinr.phase == 4'd15 && store_held && !bench.dut.u_sinr.begin_th
          && bench.dut.u_sinr.used < 2'd3)
        sinr_lost[pass_index]++;
      if (bench.dut.u_sinr.begin_th) begin
        sinr_begins[pass_index]++;
        offset_seen[pass_index] = int'(bench.dut.u_factor.phase);
      end
      if (bench.dut.u_factor.phase == 4'd14)
        bank_held <= bench.dut.u_gram.g_valid && !bench.dut.u_factor.idle;
      if (bench.dut.u_factor.phase == 4'd15 && !bench.dut.u_factor.idle && bank_held
          && !bench.dut.u_factor.admit && bench.dut.u_factor.credit_ok)
        factor_lost[pass_index]++;
    end
  end

  // The factor loop's phase at the SINR unit's last TH start gives the two frames' alignment
  final begin
    int lost = 0;
    for (int p = 0; p <= pass_index && p < PASSES; p++) begin
      $display("PROBE pass %0d: %0d SINR starts, factor phase %0d at a SINR start, %0d SINR frames and %0d factor frames lost",
               p, sinr_begins[p], offset_seen[p], sinr_lost[p], factor_lost[p]);
      lost += sinr_lost[p] + factor_lost[p];
    end
    if (pass_index < 0) $display("PROBE FAIL: no pass seen");
    else if (lost == 0) $display("PROBE PASS");
    else $display("PROBE FAIL: %0d frames lost", lost);
  end

endmodule
