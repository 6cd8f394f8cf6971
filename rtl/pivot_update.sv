// ----------------------------------------------------------------------------
// pivot_update.sv
// Diagonal update by a scaled squared magnitude
// ----------------------------------------------------------------------------

module pivot_update (
    input  logic        clk,
    input  logic [17:0] square,
    input  logic [10:0] mantissa,
    input  logic [5:0]  amount,
    input  logic [17:0] diagonal,
    output logic [17:0] result
);

    // square, mantissa and amount are taken in the issue cycle, diagonal four cycles
    // later, and result is valid five cycles after issue. amount = 19 + e - x is the
    // right shift of the product plus 9, so that left shifts of up to 9 stay positive.

    // ------------------------------------------------------------------------
    // Product
    // ------------------------------------------------------------------------

    logic [28:0] product;
    logic [5:0]  amount_delay [2];

    mult18 #(
        .A_WIDTH (18),
        .B_WIDTH (11),
        .SIGNED  (1'b0)
    ) u_product (
        .clk     (clk),
        .a       (square),
        .b       (mantissa),
        .product (product)
    );

    always_ff @(posedge clk) begin
        amount_delay[0] <= amount;
        amount_delay[1] <= amount_delay[0];
    end

    // ------------------------------------------------------------------------
    // Shift and rounding decision
    // ------------------------------------------------------------------------

    logic [37:0] extended;
    logic [37:0] guard_mask;
    logic [37:0] sticky_mask;
    logic [37:0] shifted;
    logic        guard;
    logic        sticky;

    assign extended    = {product, 9'd0};
    assign guard_mask  = (38'd1 << amount_delay[1]) >> 1;
    assign sticky_mask = ((38'd1 << amount_delay[1]) - 38'd1) >> 1;
    assign shifted     = extended >> amount_delay[1];
    assign guard       = |(extended & guard_mask);
    assign sticky      = |(extended & sticky_mask);

    // Any quotient of 2^18 or more saturates the difference, so it is held as a flag
    logic [17:0] quotient;
    logic        quotient_large;
    logic        round_up;

    always_ff @(posedge clk) begin
        quotient       <= shifted[17:0];
        quotient_large <= |shifted[37:18];
        round_up       <= guard & (sticky | shifted[0]);
    end

    // ------------------------------------------------------------------------
    // Round
    // ------------------------------------------------------------------------

    logic [18:0] rounded;

    always_ff @(posedge clk) begin
        if (quotient_large)
            rounded <= 19'h4_0000;
        else
            rounded <= {1'b0, quotient} + 19'(round_up);
    end

    // ------------------------------------------------------------------------
    // Subtract and saturate
    // ------------------------------------------------------------------------

    logic [19:0] difference;

    assign difference = {{2{diagonal[17]}}, diagonal} - {1'b0, rounded};

    always_ff @(posedge clk) begin
        if (difference[19] && !(&difference[18:17]))
            result <= 18'h2_0000;
        else
            result <= difference[17:0];
    end

endmodule
