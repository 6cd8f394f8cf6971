// ----------------------------------------------------------------------------
// square_normalize.sv
// Squared magnitude as 18-bit mantissa and shift
// ----------------------------------------------------------------------------

module square_normalize (
    input  logic        clk,
    input  logic [17:0] entry_re,
    input  logic [17:0] entry_im,
    output logic [17:0] mantissa,
    output logic [4:0]  shift
);

    // The entry is taken in the issue cycle and the result is valid six cycles later

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    logic [35:0] square_re;
    logic [35:0] square_im;

    mult18 #(
        .A_WIDTH (18),
        .B_WIDTH (18),
        .SIGNED  (1'b1)
    ) u_square_re (
        .clk     (clk),
        .a       (entry_re),
        .b       (entry_re),
        .product (square_re)
    );

    mult18 #(
        .A_WIDTH (18),
        .B_WIDTH (18),
        .SIGNED  (1'b1)
    ) u_square_im (
        .clk     (clk),
        .a       (entry_im),
        .b       (entry_im),
        .product (square_im)
    );

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    logic [35:0] power;

    always_ff @(posedge clk) begin
        power <= square_re + square_im;
    end

    // ------------------------------------------------------------------------
    // Shift x = max(0, bitlen - 18)
    // ------------------------------------------------------------------------

    logic [4:0]  lead_shift;
    logic [35:0] lead_power;
    logic [4:0]  lead_shift_next;

    always_comb begin
        lead_shift_next = 5'd0;
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            if (power[18+bit_index])
                lead_shift_next = 5'(bit_index + 1);
        end
    end

    always_ff @(posedge clk) begin
        lead_shift <= lead_shift_next;
        lead_power <= power;
    end

    // ------------------------------------------------------------------------
    // Shift and rounding decision
    // ------------------------------------------------------------------------

    logic [17:0] shifted;
    logic [35:0] guard_mask;
    logic [35:0] sticky_mask;
    logic [17:0] quotient;
    logic        round_up;
    logic [4:0]  quotient_shift;

    assign shifted     = 18'(lead_power >> lead_shift);
    assign guard_mask  = (36'd1 << lead_shift) >> 1;
    assign sticky_mask = ((36'd1 << lead_shift) - 36'd1) >> 1;

    always_ff @(posedge clk) begin
        quotient       <= shifted;
        round_up       <= |(lead_power & guard_mask) & (|(lead_power & sticky_mask) | shifted[0]);
        quotient_shift <= lead_shift;
    end

    // ------------------------------------------------------------------------
    // Round and renormalize
    // ------------------------------------------------------------------------

    logic [18:0] rounded;

    assign rounded = {1'b0, quotient} + 19'(round_up);

    // A carry out of the mantissa gives exactly 2^18, which is held as 2^17 with one more shift
    always_ff @(posedge clk) begin
        if (rounded[18]) begin
            mantissa <= 18'h2_0000;
            shift    <= quotient_shift + 5'd1;
        end else begin
            mantissa <= rounded[17:0];
            shift    <= quotient_shift;
        end
    end

endmodule
