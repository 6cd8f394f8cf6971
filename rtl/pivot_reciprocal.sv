// ----------------------------------------------------------------------------
// pivot_reciprocal.sv
// Pivot reciprocal by table seed and Newton step
// ----------------------------------------------------------------------------

module pivot_reciprocal
    import cqi_tables_pkg::*;
(
    input  logic        clk,
    input  logic [17:0] pivot,
    output logic [10:0] mantissa,
    output logic [4:0]  exponent
);

    // ------------------------------------------------------------------------
    // Floor and leading one
    // ------------------------------------------------------------------------

    logic [16:0] floored;
    logic [4:0]  lead;

    // A zero or negative pivot counts as 1
    assign floored = (pivot[17] || pivot[16:0] == 17'd0) ? 17'd1 : pivot[16:0];

    always_comb begin
        lead = 5'd0;
        for (int bit_index = 1; bit_index < 17; bit_index++) begin
            if (floored[bit_index])
                lead = 5'(bit_index);
        end
    end

    logic [16:0] lead_value;
    logic [4:0]  lead_exponent;

    always_ff @(posedge clk) begin
        lead_value    <= floored;
        lead_exponent <= lead;
    end

    // ------------------------------------------------------------------------
    // Normalize to Q1.16
    // ------------------------------------------------------------------------

    logic [16:0] normal;
    logic [4:0]  normal_exponent;

    always_ff @(posedge clk) begin
        normal          <= lead_value << (5'd16 - lead_exponent);
        normal_exponent <= lead_exponent;
    end

    // ------------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------------

    logic [16:0] seed_normal;
    logic [11:0] seed;
    logic [4:0]  seed_exponent;

    always_ff @(posedge clk) begin
        seed_normal   <= normal;
        seed          <= RECIP_SEED[12*normal[15:10] +: 12];
        seed_exponent <= normal_exponent;
    end

    // ------------------------------------------------------------------------
    // Newton step, first product
    // ------------------------------------------------------------------------

    logic [28:0] estimate;
    logic [11:0] seed_delay [2];
    logic [4:0]  exponent_delay [2];

    mult18 #(
        .A_WIDTH (17),
        .B_WIDTH (12),
        .SIGNED  (1'b0)
    ) u_estimate (
        .clk     (clk),
        .a       (seed_normal),
        .b       (seed),
        .product (estimate)
    );

    always_ff @(posedge clk) begin
        seed_delay[0]     <= seed;
        seed_delay[1]     <= seed_delay[0];
        exponent_delay[0] <= seed_exponent;
        exponent_delay[1] <= exponent_delay[0];
    end

    // ------------------------------------------------------------------------
    // Correction 2 - m*y0
    // ------------------------------------------------------------------------

    logic [16:0] estimate_quotient;
    logic        estimate_round;
    logic [16:0] correction_next;

    // 2 - m*y0 stays within [65033, 66048] over every normalized mantissa, so 17 bits hold it
    assign estimate_quotient = estimate[28:12];
    assign estimate_round    = estimate[11] & (|estimate[10:0] | estimate_quotient[0]);
    assign correction_next   = 17'(18'h2_0000 - {1'b0, estimate_quotient} - 18'(estimate_round));

    logic [16:0] correction;
    logic [11:0] correction_seed;
    logic [4:0]  correction_exponent;

    always_ff @(posedge clk) begin
        correction          <= correction_next;
        correction_seed     <= seed_delay[1];
        correction_exponent <= exponent_delay[1];
    end

    // ------------------------------------------------------------------------
    // Newton step, second product
    // ------------------------------------------------------------------------

    logic [28:0] refined;
    logic [4:0]  refined_exponent [2];

    mult18 #(
        .A_WIDTH (12),
        .B_WIDTH (17),
        .SIGNED  (1'b0)
    ) u_refine (
        .clk     (clk),
        .a       (correction_seed),
        .b       (correction),
        .product (refined)
    );

    always_ff @(posedge clk) begin
        refined_exponent[0] <= correction_exponent;
        refined_exponent[1] <= refined_exponent[0];
    end

    // ------------------------------------------------------------------------
    // Round to Q1.10
    // ------------------------------------------------------------------------

    // The rounded result lies in [512, 1024] for every mantissa, so the clamp to 1024 never acts
    logic [10:0] refined_quotient;
    logic        refined_round;

    assign refined_quotient = refined[28:18];
    assign refined_round    = refined[17] & (|refined[16:0] | refined_quotient[0]);

    always_ff @(posedge clk) begin
        mantissa <= refined_quotient + 11'(refined_round);
        exponent <= refined_exponent[1];
    end

endmodule
