// ----------------------------------------------------------------------------
// gram_round.sv
// Normalizing shift, round half even and clamp
// ----------------------------------------------------------------------------

module gram_round (
    input  logic               clk,
    input  logic signed [26:0] value,
    input  logic [3:0]         shift,
    input  logic               diagonal,
    output logic [17:0]        result
);

    // ------------------------------------------------------------------------
    // Shift and rounding decision
    // ------------------------------------------------------------------------

    logic [26:0]        guard_mask;
    logic [26:0]        sticky_mask;
    logic signed [26:0] shifted_next;
    logic               guard;
    logic               sticky;

    assign guard_mask   = (27'd1 << shift) >> 1;
    assign sticky_mask  = ((27'd1 << shift) - 27'd1) >> 1;
    assign shifted_next = value >>> shift;
    assign guard        = |(value & guard_mask);
    assign sticky       = |(value & sticky_mask);

    // Range flags are taken before the increment, so the second stage only adds to 18 bits
    logic [17:0] kept;
    logic        round_up;
    logic        negative;
    logic        high_zero;
    logic        high_ones;
    logic        low_ones;
    logic        diagonal_reg;

    always_ff @(posedge clk) begin
        kept         <= shifted_next[17:0];
        round_up     <= guard & (sticky | shifted_next[0]);
        negative     <= shifted_next[26];
        high_zero    <= shifted_next[26:17] == 10'h000;
        high_ones    <= shifted_next[26:17] == 10'h3FF;
        low_ones     <= &shifted_next[16:0];
        diagonal_reg <= diagonal;
    end

    // ------------------------------------------------------------------------
    // Increment and clamp
    // ------------------------------------------------------------------------

    logic above;
    logic below;

    assign above = (!negative && !high_zero) || (high_zero && low_ones && round_up);
    assign below = negative && !high_ones;

    // Diagonals clamp to [0, 2^17 - 1], off-diagonal parts to the 18-bit signed range
    always_comb begin
        if (above)
            result = 18'h1_FFFF;
        else if (diagonal_reg && negative)
            result = 18'h0_0000;
        else if (below)
            result = 18'h2_0000;
        else
            result = kept + 18'(round_up);
    end

endmodule
