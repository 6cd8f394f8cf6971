// ----------------------------------------------------------------------------
// reset_check_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  reg          clk       = 1'b0;
  reg          ctl_clk   = 1'b0;
  reg          rst_n     = 1'b1;
  reg          ctl_rst_n = 1'b1;
  wire         ch_tready;
  wire [31:0]  rpt_data;
  wire         rpt_last;
  wire         rpt_valid;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_irq;
  wire [15:0]  scan_out;
  integer      errors    = 0;
  integer      samples   = 0;

  cqi_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .ch_tdata  (128'h0),
    .ch_tuser  (16'h0),
    .ch_tlast  (1'b0),
    .ch_tvalid (1'b0),
    .ch_tready (ch_tready),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'h0),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // Clocks
  always #0.4445 clk = ~clk;

  initial begin
    #1.337;
    forever #2.0 ctl_clk = ~ctl_clk;
  end

  // Control outputs, sampled at the falling edges
  task check_outputs;
    begin
      samples = samples + 1;
      if ((^{ch_tready, rpt_valid, rpt_last, reg_ack, reg_irq}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("RESET CHECK FAIL t=%0.3f ns: ch_tready=%b rpt_valid=%b rpt_last=%b reg_ack=%b reg_irq=%b",
                   $realtime, ch_tready, rpt_valid, rpt_last, reg_ack, reg_irq);
      end
    end
  endtask

  // Minimum pulse on both resets, clocks running
  initial begin
    #5.0;
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    #12.0;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge ctl_clk);
    repeat (40) begin
      @(negedge ctl_clk);
      check_outputs;
    end
    repeat (100) begin
      @(negedge clk);
      check_outputs;
    end
    if (errors == 0 && samples == 140) $display("RESET CHECK PASS: %0d samples", samples);
    else $display("RESET CHECK FAIL: %0d of %0d samples unknown", errors, samples);
    $finish;
  end

endmodule
