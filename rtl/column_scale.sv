// ----------------------------------------------------------------------------
// column_scale.sv
// Column entry times pivot reciprocal, Q4.11
// ----------------------------------------------------------------------------

module column_scale (
    input  logic        clk,
    input  logic [17:0] entry_re,
    input  logic [17:0] entry_im,
    input  logic [10:0] mantissa,
    input  logic [4:0]  exponent,
    output logic [15:0] scaled_re,
    output logic [15:0] scaled_im
);

    // Operands are taken in the issue cycle and the result is valid four cycles later

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic [17:0] entry [2];
    logic [29:0] product [2];
    logic [4:0]  exponent_delay [2];

    assign entry[0] = entry_re;
    assign entry[1] = entry_im;

    for (genvar part = 0; part < 2; part++) begin : products
        mult18 #(
            .A_WIDTH (18),
            .B_WIDTH (12),
            .SIGNED  (1'b1)
        ) u_product (
            .clk     (clk),
            .a       (entry[part]),
            .b       ({1'b0, mantissa}),
            .product (product[part])
        );
    end

    always_ff @(posedge clk) begin
        exponent_delay[0] <= exponent;
        exponent_delay[1] <= exponent_delay[0];
    end

    // ------------------------------------------------------------------------
    // Round half even by e - 1 and saturate to 16 bits
    // ------------------------------------------------------------------------

    // The product is doubled first, so the right shift is e and e = 0 needs no left shift
    logic [30:0] guard_mask;
    logic [30:0] sticky_mask;

    assign guard_mask  = (31'd1 << exponent_delay[1]) >> 1;
    assign sticky_mask = ((31'd1 << exponent_delay[1]) - 31'd1) >> 1;

    logic [15:0] scaled [2];

    for (genvar part = 0; part < 2; part++) begin : rounders
        logic signed [30:0] doubled;
        logic signed [30:0] shifted_next;
        logic signed [30:0] shifted;
        logic               round_up;
        logic signed [30:0] rounded;

        assign doubled      = {product[part], 1'b0};
        assign shifted_next = doubled >>> exponent_delay[1];

        always_ff @(posedge clk) begin
            shifted  <= shifted_next;
            round_up <= |(doubled & guard_mask) & (|(doubled & sticky_mask) | shifted_next[0]);
        end

        assign rounded = shifted + 31'(round_up);

        always_ff @(posedge clk) begin
            if (!rounded[30] && |rounded[29:15])
                scaled[part] <= 16'h7FFF;
            else if (rounded[30] && !(&rounded[29:15]))
                scaled[part] <= 16'h8000;
            else
                scaled[part] <= rounded[15:0];
        end
    end

    assign scaled_re = scaled[0];
    assign scaled_im = scaled[1];

endmodule
