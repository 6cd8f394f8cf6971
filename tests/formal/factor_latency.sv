// ----------------------------------------------------------------------------
// factor_latency.sv
// Factor arithmetic results depend on issue operands only
// ----------------------------------------------------------------------------

// Two copies of each arithmetic unit of the factor loop power up in free states of their
// own and take free operands of their own, except that the second copy takes the first
// copy's operands in cycle 0 (the diagonal of pivot_update in cycle 4). Each result is
// checked after the latency of its unit. Only the cycle count and the tie histories start
// from known values, so a pass covers every state that the units can be in at an issue.
module factor_latency (
    input  logic        clk,
    input  logic [16:0] seed_normal      [2],
    input  logic [11:0] seed             [2],
    input  logic [11:0] correction_seed  [2],
    input  logic [16:0] correction       [2],
    input  logic [17:0] pivot            [2],
    input  logic [17:0] square_re        [2],
    input  logic [17:0] square_im        [2],
    input  logic [17:0] update_square    [2],
    input  logic [10:0] update_mantissa  [2],
    input  logic [5:0]  update_amount    [2],
    input  logic [17:0] update_diagonal  [2],
    input  logic [17:0] scale_re         [2],
    input  logic [17:0] scale_im         [2],
    input  logic [10:0] scale_mantissa   [2],
    input  logic [4:0]  scale_exponent   [2],
    input  logic [15:0] trail_scaled_re  [2],
    input  logic [15:0] trail_scaled_im  [2],
    input  logic [17:0] trail_column_re  [2],
    input  logic [17:0] trail_column_im  [2],
    input  logic [17:0] trail_entry_re   [2],
    input  logic [17:0] trail_entry_im   [2]
);

    // ------------------------------------------------------------------------
    // Cycle count and shared issue cycles
    // ------------------------------------------------------------------------

    logic [3:0] step = 4'd0;

    always_ff @(posedge clk)
        if (step != 4'd15)
            step <= step + 4'd1;

    // A wrong latency shares every operand one cycle late
`ifdef WRONG_LATENCY
    localparam logic [3:0] LATE = 4'd1;
`else
    localparam logic [3:0] LATE = 4'd0;
`endif

    logic issue_share;
    logic diagonal_share;

    assign issue_share    = step == LATE;
    assign diagonal_share = step == 4'd4 + LATE;

    // ------------------------------------------------------------------------
    // Reciprocal products, 2 cycles
    // ------------------------------------------------------------------------

    // Both multipliers of the reciprocal take their operands from its own registers, which
    // the solver does not match across copies. The run script cuts their products, and the
    // pairs below prove the tie that replaces them.
    logic [16:0] estimate_a [2];
    logic [11:0] estimate_b [2];
    logic [28:0] estimate_product [2];
    logic [11:0] refine_a [2];
    logic [16:0] refine_b [2];
    logic [28:0] refine_product [2];

    assign estimate_a[0] = seed_normal[0];
    assign estimate_b[0] = seed[0];
    assign estimate_a[1] = issue_share ? seed_normal[0] : seed_normal[1];
    assign estimate_b[1] = issue_share ? seed[0] : seed[1];
    assign refine_a[0]   = correction_seed[0];
    assign refine_b[0]   = correction[0];
    assign refine_a[1]   = issue_share ? correction_seed[0] : correction_seed[1];
    assign refine_b[1]   = issue_share ? correction[0] : correction[1];

    for (genvar c = 0; c < 2; c++) begin : products
        mult18 #(
            .A_WIDTH (17),
            .B_WIDTH (12),
            .SIGNED  (1'b0)
        ) u_estimate (
            .clk     (clk),
            .a       (estimate_a[c]),
            .b       (estimate_b[c]),
            .product (estimate_product[c])
        );

        mult18 #(
            .A_WIDTH (12),
            .B_WIDTH (17),
            .SIGNED  (1'b0)
        ) u_refine (
            .clk     (clk),
            .a       (refine_a[c]),
            .b       (refine_b[c]),
            .product (refine_product[c])
        );
    end

    // ------------------------------------------------------------------------
    // Pivot reciprocal, 9 cycles
    // ------------------------------------------------------------------------

    logic [17:0] recip_pivot [2];
    logic [10:0] recip_mantissa [2];
    logic [4:0]  recip_exponent [2];

    assign recip_pivot[0] = pivot[0];
    assign recip_pivot[1] = issue_share ? pivot[0] : pivot[1];

    pivot_reciprocal u_first_reciprocal (
        .clk      (clk),
        .pivot    (recip_pivot[0]),
        .mantissa (recip_mantissa[0]),
        .exponent (recip_exponent[0])
    );

    pivot_reciprocal u_second_reciprocal (
        .clk      (clk),
        .pivot    (recip_pivot[1]),
        .mantissa (recip_mantissa[1]),
        .exponent (recip_exponent[1])
    );

    // Cut products, tied as the product pairs above prove
`define BOTH_RECIPROCAL(path) (u_first_reciprocal.path == u_second_reciprocal.path)

    logic [1:0] estimate_history = '0;
    logic [1:0] refine_history   = '0;

    always_ff @(posedge clk) begin
        estimate_history <= {estimate_history[0],
                             `BOTH_RECIPROCAL(seed_normal) && `BOTH_RECIPROCAL(seed)};
        refine_history   <= {refine_history[0],
                             `BOTH_RECIPROCAL(correction_seed) && `BOTH_RECIPROCAL(correction)};
    end

    always_comb begin
        if (estimate_history[1])
            assume (`BOTH_RECIPROCAL(estimate));
        if (refine_history[1])
            assume (`BOTH_RECIPROCAL(refined));
    end

    // ------------------------------------------------------------------------
    // Squared magnitude, 6 cycles
    // ------------------------------------------------------------------------

    logic [17:0] square_entry_re [2];
    logic [17:0] square_entry_im [2];
    logic [17:0] square_mantissa [2];
    logic [4:0]  square_shift [2];

    assign square_entry_re[0] = square_re[0];
    assign square_entry_im[0] = square_im[0];
    assign square_entry_re[1] = issue_share ? square_re[0] : square_re[1];
    assign square_entry_im[1] = issue_share ? square_im[0] : square_im[1];

    for (genvar c = 0; c < 2; c++) begin : squares
        square_normalize u_square (
            .clk      (clk),
            .entry_re (square_entry_re[c]),
            .entry_im (square_entry_im[c]),
            .mantissa (square_mantissa[c]),
            .shift    (square_shift[c])
        );
    end

    // ------------------------------------------------------------------------
    // Diagonal update, 5 cycles, diagonal 4 cycles after issue
    // ------------------------------------------------------------------------

    logic [17:0] update_operand_square [2];
    logic [10:0] update_operand_mantissa [2];
    logic [5:0]  update_operand_amount [2];
    logic [17:0] update_operand_diagonal [2];
    logic [17:0] update_result [2];

    assign update_operand_square[0]   = update_square[0];
    assign update_operand_mantissa[0] = update_mantissa[0];
    assign update_operand_amount[0]   = update_amount[0];
    assign update_operand_diagonal[0] = update_diagonal[0];
    assign update_operand_square[1]   = issue_share ? update_square[0] : update_square[1];
    assign update_operand_mantissa[1] = issue_share ? update_mantissa[0] : update_mantissa[1];
    assign update_operand_amount[1]   = issue_share ? update_amount[0] : update_amount[1];
    assign update_operand_diagonal[1] = diagonal_share ? update_diagonal[0] : update_diagonal[1];

    for (genvar c = 0; c < 2; c++) begin : updates
        pivot_update u_update (
            .clk      (clk),
            .square   (update_operand_square[c]),
            .mantissa (update_operand_mantissa[c]),
            .amount   (update_operand_amount[c]),
            .diagonal (update_operand_diagonal[c]),
            .result   (update_result[c])
        );
    end

    // ------------------------------------------------------------------------
    // Column scaling, 4 cycles
    // ------------------------------------------------------------------------

    logic [17:0] scale_entry_re [2];
    logic [17:0] scale_entry_im [2];
    logic [10:0] scale_operand_mantissa [2];
    logic [4:0]  scale_operand_exponent [2];
    logic [15:0] scaled_re [2];
    logic [15:0] scaled_im [2];

    assign scale_entry_re[0]         = scale_re[0];
    assign scale_entry_im[0]         = scale_im[0];
    assign scale_operand_mantissa[0] = scale_mantissa[0];
    assign scale_operand_exponent[0] = scale_exponent[0];
    assign scale_entry_re[1]         = issue_share ? scale_re[0] : scale_re[1];
    assign scale_entry_im[1]         = issue_share ? scale_im[0] : scale_im[1];
    assign scale_operand_mantissa[1] = issue_share ? scale_mantissa[0] : scale_mantissa[1];
    assign scale_operand_exponent[1] = issue_share ? scale_exponent[0] : scale_exponent[1];

    for (genvar c = 0; c < 2; c++) begin : scales
        column_scale u_scale (
            .clk       (clk),
            .entry_re  (scale_entry_re[c]),
            .entry_im  (scale_entry_im[c]),
            .mantissa  (scale_operand_mantissa[c]),
            .exponent  (scale_operand_exponent[c]),
            .scaled_re (scaled_re[c]),
            .scaled_im (scaled_im[c])
        );
    end

    // ------------------------------------------------------------------------
    // Trailing update, 4 cycles
    // ------------------------------------------------------------------------

    logic [15:0] trail_operand_scaled_re [2];
    logic [15:0] trail_operand_scaled_im [2];
    logic [17:0] trail_operand_column_re [2];
    logic [17:0] trail_operand_column_im [2];
    logic [17:0] trail_operand_entry_re [2];
    logic [17:0] trail_operand_entry_im [2];
    logic [17:0] updated_re [2];
    logic [17:0] updated_im [2];

    assign trail_operand_scaled_re[0] = trail_scaled_re[0];
    assign trail_operand_scaled_im[0] = trail_scaled_im[0];
    assign trail_operand_column_re[0] = trail_column_re[0];
    assign trail_operand_column_im[0] = trail_column_im[0];
    assign trail_operand_entry_re[0]  = trail_entry_re[0];
    assign trail_operand_entry_im[0]  = trail_entry_im[0];
    assign trail_operand_scaled_re[1] = issue_share ? trail_scaled_re[0] : trail_scaled_re[1];
    assign trail_operand_scaled_im[1] = issue_share ? trail_scaled_im[0] : trail_scaled_im[1];
    assign trail_operand_column_re[1] = issue_share ? trail_column_re[0] : trail_column_re[1];
    assign trail_operand_column_im[1] = issue_share ? trail_column_im[0] : trail_column_im[1];
    assign trail_operand_entry_re[1]  = issue_share ? trail_entry_re[0] : trail_entry_re[1];
    assign trail_operand_entry_im[1]  = issue_share ? trail_entry_im[0] : trail_entry_im[1];

    for (genvar c = 0; c < 2; c++) begin : trails
        trailing_update u_trail (
            .clk        (clk),
            .scaled_re  (trail_operand_scaled_re[c]),
            .scaled_im  (trail_operand_scaled_im[c]),
            .column_re  (trail_operand_column_re[c]),
            .column_im  (trail_operand_column_im[c]),
            .entry_re   (trail_operand_entry_re[c]),
            .entry_im   (trail_operand_entry_im[c]),
            .updated_re (updated_re[c]),
            .updated_im (updated_im[c])
        );
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    always_comb begin
        if (step == 4'd2) begin
            assert (estimate_product[1] == estimate_product[0]);
            assert (refine_product[1] == refine_product[0]);
        end
        if (step == 4'd9)
            assert (recip_mantissa[1] == recip_mantissa[0] && recip_exponent[1] == recip_exponent[0]);
        if (step == 4'd6)
            assert (square_mantissa[1] == square_mantissa[0] && square_shift[1] == square_shift[0]);
        if (step == 4'd5)
            assert (update_result[1] == update_result[0]);
        if (step == 4'd4)
            assert (scaled_re[1] == scaled_re[0] && scaled_im[1] == scaled_im[0]);
        if (step == 4'd4)
            assert (updated_re[1] == updated_re[0] && updated_im[1] == updated_im[0]);
    end

endmodule
