// ----------------------------------------------------------------------------
// mult18.sv
// Two-stage Booth multiplier of at most 18x18 bits
// ----------------------------------------------------------------------------

module mult18 #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter bit SIGNED  = 1'b1
) (
    input  logic                       clk,
    input  logic [A_WIDTH-1:0]         a,
    input  logic [B_WIDTH-1:0]         b,
    output logic [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int WIDTH   = A_WIDTH + B_WIDTH;
    localparam int DIGITS  = (B_WIDTH + 2) / 2;
    localparam int ROWS    = DIGITS + 1;
    localparam int LEVELS  = 8;

    // Rows left after each level of 3:2 compression
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int i = 0; i < level; i++) begin
            if (count > 2) begin
                count = 2 * (count / 3) + count % 3;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Radix-4 Booth partial products
    // ------------------------------------------------------------------------

    // Both operands are taken as signed with one more bit, so the unsigned
    // form needs no separate tree. Rows are kept at the full product width,
    // and the result is exact modulo 2^WIDTH.
    logic [WIDTH-1:0]      a_extended;
    logic [2*DIGITS:0]     b_extended;
    logic [WIDTH-1:0]      partial [ROWS];
    logic [WIDTH-1:0]      rows [LEVELS+1][ROWS];

    assign a_extended = WIDTH'({{(WIDTH - A_WIDTH){SIGNED & a[A_WIDTH-1]}}, a});
    assign b_extended = {{(2 * DIGITS + 1 - B_WIDTH - 1){SIGNED & b[B_WIDTH-1]}}, b, 1'b0};

    always_comb begin
        logic [WIDTH-1:0] correction;
        correction = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            logic [2:0]       window;
            logic [WIDTH-1:0] magnitude;
            logic             negative;
            window   = b_extended[2*digit +: 3];
            negative = window[2] & ~(window[1] & window[0]);
            case (window)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_extended;
                3'b011, 3'b100:                 magnitude = a_extended << 1;
                default:                        magnitude = '0;
            endcase
            if (negative) begin
                magnitude = ~magnitude;
            end
            partial[digit] = magnitude << (2 * digit);
            correction[2*digit] = negative;
        end
        partial[DIGITS] = correction;
    end

    // ------------------------------------------------------------------------
    // Stage 1: carry-save reduction to two rows
    // ------------------------------------------------------------------------

    for (genvar index = 0; index < ROWS; index++) begin : first
        assign rows[0][index] = partial[index];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
        localparam int IN_ROWS  = rows_at(level);
        localparam int GROUPS   = (IN_ROWS > 2) ? IN_ROWS / 3 : 0;
        localparam int OUT_ROWS = rows_at(level + 1);

        for (genvar index = 0; index < OUT_ROWS; index++) begin : row
            if (index < 2 * GROUPS && index % 2 == 0) begin : sum
                assign rows[level+1][index] = rows[level][3*(index/2)]
                                            ^ rows[level][3*(index/2)+1]
                                            ^ rows[level][3*(index/2)+2];
            end else if (index < 2 * GROUPS) begin : carry
                logic [WIDTH-1:0] majority;
                assign majority = (rows[level][3*(index/2)] & rows[level][3*(index/2)+1])
                                | (rows[level][3*(index/2)] & rows[level][3*(index/2)+2])
                                | (rows[level][3*(index/2)+1] & rows[level][3*(index/2)+2]);
                assign rows[level+1][index] = majority << 1;
            end else begin : pass
                assign rows[level+1][index] = rows[level][3*GROUPS + index - 2*GROUPS];
            end
        end

        for (genvar index = OUT_ROWS; index < ROWS; index++) begin : unused
            assign rows[level+1][index] = '0;
        end
    end

    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;

    always_ff @(posedge clk) begin
        sum_row   <= rows[LEVELS][0];
        carry_row <= rows[LEVELS][1];
    end

    // ------------------------------------------------------------------------
    // Stage 2: carry-propagate add
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        product <= sum_row + carry_row;
    end

endmodule
