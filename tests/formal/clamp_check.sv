// ----------------------------------------------------------------------------
// clamp_check.sv
// Lane 1 imaginary clamp within the rank
// ----------------------------------------------------------------------------

module clamp_check (
    input logic       clk,
    input logic       write_valid,
    input logic       write_diag,
    input logic [1:0] write_rank,
    input logic [1:0] off_row,
    input logic       negative,
    input logic       high_zero
);

    // The positive clamp acts when a non-negative value keeps bits above bit 16 after the shift
    logic clamp;
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    assign clamp = !negative && !high_zero;

`ifdef WRONG_RANK
    // Deliberately wrong: the diagonal at position 3 for every rank
    diag_within_rank : assert property (@(posedge clk) !(started && write_valid && write_diag && clamp));
`elsif OFF_DIAGONAL
    off_within_rank : assert property (@(posedge clk)
        !(started && write_valid && !write_diag && off_row <= write_rank && clamp));
`else
    diag_within_rank : assert property (@(posedge clk)
        !(started && write_valid && write_diag && write_rank == 2'd3 && clamp));
`endif

endmodule

bind gram_former clamp_check u_clamp_check (
    .clk         (clk),
    .write_valid (write_valid),
    .write_diag  (write_diag),
    .write_rank  (write_rank),
    .off_row     (off_row[1]),
    .negative    (rounders[1].u_round_im.negative),
    .high_zero   (rounders[1].u_round_im.high_zero)
);
