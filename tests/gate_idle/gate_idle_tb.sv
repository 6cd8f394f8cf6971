// ----------------------------------------------------------------------------
// gate_idle_tb.sv
// Unit clock gates closed between passes
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_idle_tb;

  cqi_engine_tb bench ();

  localparam int UNITS  = 6;
  localparam int SETTLE = 32;

  string unit_name [UNITS] = '{"gram", "factor", "sinr", "mapper", "quant", "ingress"};

  longint busy_edges [UNITS];
  longint idle_edges [UNITS];
  longint idle_cycles = 0;
  int     settle      = -1;
  bit     idle        = 1'b0;

  // Idle from SETTLE cycles after the last report word of the workload's pass to the end of
  // the run. The pass state leaves DRAIN a few cycles after the word is taken.
  always @(posedge bench.clk) begin
    if (settle < 0 && bench.rpt_valid && bench.rpt_ready && bench.rpt_last)
      settle = SETTLE;
    else if (settle > 0)
      settle--;
    idle = settle == 0;
    if (idle) idle_cycles++;
  end

  // Gated clock edges
  task automatic count(input int unit);
    if (idle) idle_edges[unit]++;
    else busy_edges[unit]++;
  endtask

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      busy_edges[unit] = 0;
      idle_edges[unit] = 0;
    end
  end

  always @(posedge bench.dut.gram_clk)      count(0);
  always @(posedge bench.dut.factor_clk)    count(1);
  always @(posedge bench.dut.sinr_clk)      count(2);
  always @(posedge bench.dut.mapper_clk)    count(3);
  always @(posedge bench.dut.quant_clk)     count(4);
  always @(posedge bench.dut.u_ingress.gclk) count(5);

  // Every gate must have run during the pass and stayed closed over the idle window
  final begin
    int failures = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("GATE %-8s busy edges %0d, idle edges %0d", unit_name[unit], busy_edges[unit], idle_edges[unit]);
      if (busy_edges[unit] == 0 || idle_edges[unit] != 0) failures++;
    end
    $display("GATE idle window %0d cycles", idle_cycles);
    if (idle_cycles < 1000) failures++;
    if (failures == 0) $display("GATE IDLE PASS");
    else $display("GATE IDLE FAIL: %0d findings", failures);
  end

endmodule
