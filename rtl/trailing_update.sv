// ----------------------------------------------------------------------------
// trailing_update.sv
// Complex multiply-subtract of one trailing entry
// ----------------------------------------------------------------------------

module trailing_update (
    input  logic        clk,
    input  logic [15:0] scaled_re,
    input  logic [15:0] scaled_im,
    input  logic [17:0] column_re,
    input  logic [17:0] column_im,
    input  logic [17:0] entry_re,
    input  logic [17:0] entry_im,
    output logic [17:0] updated_re,
    output logic [17:0] updated_im
);

    // All operands are taken in the issue cycle and the result is valid four cycles later.
    // The update is entry - L * conj(column), each part rounded once.

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic [15:0] left [4];
    logic [17:0] right [4];
    logic [33:0] product [4];

    // re = Lr*Ar + Li*Ai, im = Li*Ar - Lr*Ai
    assign left[0]  = scaled_re;
    assign right[0] = column_re;
    assign left[1]  = scaled_im;
    assign right[1] = column_im;
    assign left[2]  = scaled_im;
    assign right[2] = column_re;
    assign left[3]  = scaled_re;
    assign right[3] = column_im;

    for (genvar index = 0; index < 4; index++) begin : products
        mult18 #(
            .A_WIDTH (16),
            .B_WIDTH (18),
            .SIGNED  (1'b1)
        ) u_product (
            .clk     (clk),
            .a       (left[index]),
            .b       (right[index]),
            .product (product[index])
        );
    end

    logic [17:0] entry_delay [3][2];

    always_ff @(posedge clk) begin
        entry_delay[0][0] <= entry_re;
        entry_delay[0][1] <= entry_im;
        entry_delay[1]    <= entry_delay[0];
        entry_delay[2]    <= entry_delay[1];
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    logic signed [34:0] sum [2];

    always_ff @(posedge clk) begin
        sum[0] <= 35'(signed'(product[0])) + 35'(signed'(product[1]));
        sum[1] <= 35'(signed'(product[2])) - 35'(signed'(product[3]));
    end

    // ------------------------------------------------------------------------
    // Round half even by 11, subtract and saturate
    // ------------------------------------------------------------------------

    logic [17:0] updated [2];

    for (genvar part = 0; part < 2; part++) begin : subtracts
        logic signed [23:0] quotient;
        logic               round_up;
        logic signed [24:0] difference;

        assign quotient   = sum[part][34:11];
        assign round_up   = sum[part][10] & (|sum[part][9:0] | sum[part][11]);
        assign difference = 25'(signed'(entry_delay[2][part])) - 25'(quotient) - 25'(round_up);

        always_ff @(posedge clk) begin
            if (!difference[24] && |difference[23:17])
                updated[part] <= 18'h1_FFFF;
            else if (difference[24] && !(&difference[23:17]))
                updated[part] <= 18'h2_0000;
            else
                updated[part] <= difference[17:0];
        end
    end

    assign updated_re = updated[0];
    assign updated_im = updated[1];

endmodule
