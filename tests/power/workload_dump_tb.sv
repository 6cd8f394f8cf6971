// ----------------------------------------------------------------------------
// workload_dump_tb.sv
// Workload bench with one switching-activity window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module workload_dump_tb;

  cqi_engine_tb bench ();

  real   from_ns   = 0.0;
  real   to_ns     = 0.0;
  string dump_file = "";

  // The SAIF writer counts from $dumpvars to the end of the run and cannot pause, so a window run
  // ends at the close of its window and never reaches the bench's own end.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("DUMP FAIL: the window needs +dump_from_ns and +dump_to_ns in increasing order");
        $finish;
      end
      else begin
        #(from_ns);
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
        $display("DUMP START %0.3f", $realtime);
        #(to_ns - from_ns);
        $display("DUMP END %0.3f errors %0d", $realtime, bench.errors);
        $finish;
      end
    end
  end

endmodule
