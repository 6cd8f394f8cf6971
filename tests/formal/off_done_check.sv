// ----------------------------------------------------------------------------
// off_done_check.sv
// Writes that a diagonal-step off_done would add
// ----------------------------------------------------------------------------

// The miter takes these properties as proved by the checker's own run on the unaltered unit
`ifdef OFF_DONE_CHECK_ASSUMED
`define OFF_DONE_CHECK assume
`else
`define OFF_DONE_CHECK assert
`endif

module off_done_check (
    input logic       clk,
    input logic       rst,
    input logic       sum_valid,
    input logic       sum_square,
    input logic       diag_go,
    input logic       write_valid,
    input logic       write_diag,
    input logic [1:0] write_target,
    input logic       write_bank,
    input logic       bank_full_0,
    input logic       bank_full_1,
    input logic       read_bank,
    input logic       g_valid
);

    // Extra off-diagonal write, one cycle after a diagonal sum that meets no diag_go
    logic extra_write = 1'b0;

    always_ff @(posedge clk) begin
        if (rst)
            extra_write <= 1'b0;
        else
            extra_write <= sum_valid && sum_square && !diag_go;
    end

    // Stale entry pairs (t, 3+t) of each bank, cleared only by a real write of that pair.
    // A reset leaves them set, because it does not clear the bank registers.
    logic [1:0][2:0] stale = '0;
    logic       real_write;

    assign real_write = write_valid && !write_diag;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int t = 0; t < 3; t++) begin
                if (extra_write && write_bank == 1'(b) && write_target == 2'(t))
                    stale[b][t] <= 1'b1;
                else if (real_write && write_bank == 1'(b) && write_target == 2'(t))
                    stale[b][t] <= 1'b0;
            end
        end
    end

    logic [1:0] full;

    assign full = {bank_full_1, bank_full_0};

    // Extra and real writes never share a cycle
    extra_alone : `OFF_DONE_CHECK property (@(posedge clk) !(extra_write && write_valid));

    // An extra write never reaches the full flag nor an entry past the diagonal targets
    extra_target : `OFF_DONE_CHECK property (@(posedge clk) !extra_write || write_target <= 2'd1);

`ifdef WRONG_UNQUALIFIED
    // Deliberately wrong: the bank on the bundle is never stale, valid or not
    bundle_clean : `OFF_DONE_CHECK property (@(posedge clk) stale[read_bank] == 3'b000);
`else
    // A full bank holds no stale pair, so neither does a valid bundle
    full_clean_0 : `OFF_DONE_CHECK property (@(posedge clk) !full[0] || stale[0] == 3'b000);
    full_clean_1 : `OFF_DONE_CHECK property (@(posedge clk) !full[1] || stale[1] == 3'b000);
    bundle_clean : `OFF_DONE_CHECK property (@(posedge clk) !g_valid || stale[read_bank] == 3'b000);
`endif

endmodule

bind gram_former off_done_check u_off_done_check (
    .clk          (clk),
    .rst          (rst),
    .sum_valid    (sum_valid[0]),
    .sum_square   (sum_square[0]),
    .diag_go      (diag_go),
    .write_valid  (write_valid),
    .write_diag   (write_diag),
    .write_target (write_target),
    .write_bank   (write_bank),
    .bank_full_0  (bank_full[0]),
    .bank_full_1  (bank_full[1]),
    .read_bank    (read_bank),
    .g_valid      (g_valid)
);
