// ----------------------------------------------------------------------------
// gram_compress.sv
// Carry-save reduction of rows modulo 2^WIDTH
// ----------------------------------------------------------------------------

module gram_compress #(
    parameter int IN_ROWS  = 8,
    parameter int OUT_ROWS = 2,
    parameter int WIDTH    = 27
) (
    input  logic [IN_ROWS*WIDTH-1:0]  in_rows,
    output logic [OUT_ROWS*WIDTH-1:0] out_rows
);

    // Each level replaces every three rows by their sum and carry rows; left-over rows pass through.
    // Carries out of the top bit are dropped, since every sum is taken modulo 2^WIDTH.
    logic [WIDTH-1:0] rows [IN_ROWS];
    logic [WIDTH-1:0] next [IN_ROWS];

    always_comb begin
        int count;
        int groups;

        for (int r = 0; r < IN_ROWS; r++)
            rows[r] = in_rows[WIDTH*r +: WIDTH];
        next  = rows;
        count = IN_ROWS;

        while (count > OUT_ROWS) begin
            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                next[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
                next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2])
                               | (rows[3*g+1] & rows[3*g+2])) << 1;
            end
            for (int r = 3 * groups; r < count; r++)
                next[2*groups+r-3*groups] = rows[r];
            count = count - groups;
            rows  = next;
        end

        for (int r = 0; r < OUT_ROWS; r++)
            out_rows[WIDTH*r +: WIDTH] = r < count ? rows[r] : '0;
    end

endmodule
