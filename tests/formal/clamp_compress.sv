// ----------------------------------------------------------------------------
// clamp_compress.sv
// Row sum kept by the carry-save compressors
// ----------------------------------------------------------------------------

module clamp_compress #(
    parameter int IN_ROWS  = 24,
    parameter int OUT_ROWS = 6
) (
    input logic [IN_ROWS*27-1:0] in_rows
);

    // Row count after each level, as gram_compress reduces it
    function automatic int rows_after(int levels);
        int count = IN_ROWS;
        for (int k = 0; k < levels && count > OUT_ROWS; k++)
            count = count - count / 3;
        return count;
    endfunction

    function automatic int level_count();
        int levels = 0;
        while (rows_after(levels) > OUT_ROWS)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Whole tree
    logic [OUT_ROWS*27-1:0] out_rows;

    gram_compress #(.IN_ROWS(IN_ROWS), .OUT_ROWS(OUT_ROWS)) u_tree (
        .in_rows  (in_rows),
        .out_rows (out_rows)
    );

    // Same tree one level per instance
    logic [IN_ROWS*27-1:0] level_rows [LEVELS+1];

    assign level_rows[0] = in_rows;

    for (genvar k = 0; k < LEVELS; k++) begin : levels
        localparam int ROWS_IN  = rows_after(k);
        localparam int ROWS_OUT = rows_after(k + 1);
        localparam int GROUPS   = ROWS_IN / 3;

        logic [ROWS_OUT*27-1:0] next_rows;

        gram_compress #(.IN_ROWS(ROWS_IN), .OUT_ROWS(ROWS_OUT)) u_level (
            .in_rows  (level_rows[k][ROWS_IN*27-1:0]),
            .out_rows (next_rows)
        );

        assign level_rows[k+1] = (IN_ROWS*27)'(next_rows);

        // The sums are bracketed by group only to let the solver match the adders
        logic [26:0] sum_in;
        logic [26:0] sum_out;

        always_comb begin
            sum_in  = '0;
            sum_out = '0;
            for (int g = 0; g < GROUPS; g++) begin
                sum_in  = sum_in + (level_rows[k][27*(3*g) +: 27] + level_rows[k][27*(3*g+1) +: 27]
                                    + level_rows[k][27*(3*g+2) +: 27]);
                sum_out = sum_out + (next_rows[27*(2*g) +: 27] + next_rows[27*(2*g+1) +: 27]);
            end
            for (int r = 3 * GROUPS; r < ROWS_IN; r++) begin
                sum_in  = sum_in + level_rows[k][27*r +: 27];
                sum_out = sum_out + next_rows[27*(2*GROUPS+r-3*GROUPS) +: 27];
            end
`ifdef WRONG_CARRY
            // Deliberately wrong: the carry row taken at its own weight
            sum_out = '0;
            for (int g = 0; g < GROUPS; g++)
                sum_out = sum_out + (next_rows[27*(2*g) +: 27] + (next_rows[27*(2*g+1) +: 27] >> 1));
            for (int r = 3 * GROUPS; r < ROWS_IN; r++)
                sum_out = sum_out + next_rows[27*(2*GROUPS+r-3*GROUPS) +: 27];
`endif
            level_sum : assert (sum_in == sum_out);
        end
    end

    always_comb
        tree_levels : assert (out_rows == level_rows[LEVELS][OUT_ROWS*27-1:0]);

endmodule
