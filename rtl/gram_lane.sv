// ----------------------------------------------------------------------------
// gram_lane.sv
// Complex multiply-accumulate lane of the Gram former
// ----------------------------------------------------------------------------

module gram_lane (
    input  logic               clk,
    input  logic               rst,

    input  logic               op_valid,
    input  logic               op_square,
    input  logic               op_first,
    input  logic               op_last,
    input  logic [1:0]         op_target,
    input  logic               op_bank,
    input  logic [23:0]        op_p,
    input  logic [23:0]        op_q,
    input  logic [23:0]        sigma2,

    output logic               sum_valid,
    output logic               sum_square,
    output logic [1:0]         sum_target,
    output logic               sum_bank,
    output logic signed [26:0] sum_re,
    output logic signed [26:0] sum_im
);

    // All sums below are taken modulo 2^27. Each Baugh-Wooley product is short by
    // K = 2^12 - 2^23, and the accumulator start value puts back the 8 K of a target.
    localparam logic [26:0] EIGHT_K = 27'h400_8000;

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic [11:0] p_re;
    logic [11:0] p_im;
    logic [11:0] q_re;
    logic [11:0] q_im;

    assign p_re = op_p[11:0];
    assign p_im = op_p[23:12];
    assign q_re = op_q[11:0];
    assign q_im = op_q[23:12];

    // A square step forms |p|^2 on the real side and |q|^2 on the imaginary side.
    // A complex step takes -p_im*q_re as p_im*~q_re plus a row of p_im.
    logic [11:0] x [4];
    logic [11:0] y [4];
    logic [11:0] extra;
    logic        op_reg_valid;
    logic        op_reg_square;
    logic        op_reg_first;
    logic        op_reg_last;
    logic [1:0]  op_reg_target;
    logic        op_reg_bank;

    always_ff @(posedge clk) begin
        x[0]          <= p_re;
        y[0]          <= op_square ? p_re : q_re;
        x[1]          <= p_im;
        y[1]          <= op_square ? p_im : q_im;
        x[2]          <= op_square ? q_re : p_re;
        y[2]          <= op_square ? q_re : q_im;
        x[3]          <= op_square ? q_im : p_im;
        y[3]          <= op_square ? q_im : ~q_re;
        extra         <= op_square ? 12'd0 : p_im;
        op_reg_square <= op_square;
        op_reg_first  <= op_first;
        op_reg_last   <= op_last;
        op_reg_target <= op_target;
        op_reg_bank   <= op_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            op_reg_valid <= 1'b0;
        else
            op_reg_valid <= op_valid;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Row i of x*y holds x[i]&y[j] at bit i+j, inverted where exactly one of i, j is the sign bit
    logic [24*27-1:0] rows_re;
    logic [25*27-1:0] rows_im;

    always_comb begin
        rows_re = '0;
        rows_im = '0;
        for (int i = 0; i < 12; i++) begin
            for (int j = 0; j < 12; j++) begin
                rows_re[27*i+i+j]      = (x[0][i] & y[0][j]) ^ ((i == 11) != (j == 11));
                rows_re[27*(12+i)+i+j] = (x[1][i] & y[1][j]) ^ ((i == 11) != (j == 11));
                rows_im[27*i+i+j]      = (x[2][i] & y[2][j]) ^ ((i == 11) != (j == 11));
                rows_im[27*(12+i)+i+j] = (x[3][i] & y[3][j]) ^ ((i == 11) != (j == 11));
            end
        end
        rows_im[27*24 +: 27] = {{15{extra[11]}}, extra};
    end

    logic [6*27-1:0] part_re_next;
    logic [6*27-1:0] part_im_next;

    gram_compress #(.IN_ROWS(24), .OUT_ROWS(6)) u_compress_re (
        .in_rows  (rows_re),
        .out_rows (part_re_next)
    );

    gram_compress #(.IN_ROWS(25), .OUT_ROWS(6)) u_compress_im (
        .in_rows  (rows_im),
        .out_rows (part_im_next)
    );

    logic [6*27-1:0] part_re;
    logic [6*27-1:0] part_im;
    logic            part_valid;
    logic            part_square;
    logic            part_first;
    logic            part_last;
    logic [1:0]      part_target;
    logic            part_bank;

    always_ff @(posedge clk) begin
        part_re     <= part_re_next;
        part_im     <= part_im_next;
        part_square <= op_reg_square;
        part_first  <= op_reg_first;
        part_last   <= op_reg_last;
        part_target <= op_reg_target;
        part_bank   <= op_reg_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            part_valid <= 1'b0;
        else
            part_valid <= op_reg_valid;
    end

    // ------------------------------------------------------------------------
    // Carry-save accumulator
    // ------------------------------------------------------------------------

    // The first step of a target loads the start value in place of a clear.
    // A diagonal also picks up sigma2 there and keeps both halves of its 8 K on the real side.
    logic [2*27-1:0] acc_re;
    logic [2*27-1:0] acc_im;
    logic [2*27-1:0] base_re;
    logic [2*27-1:0] base_im;
    logic [2*27-1:0] acc_re_next;
    logic [2*27-1:0] acc_im_next;

    assign base_re = part_first ? {(part_square ? {3'b000, sigma2} : 27'd0), EIGHT_K} : acc_re;
    assign base_im = part_first ? {27'd0, (part_square ? 27'd0 : EIGHT_K)} : acc_im;

    gram_compress #(.IN_ROWS(8), .OUT_ROWS(2)) u_accumulate_re (
        .in_rows  ({base_re, part_re}),
        .out_rows (acc_re_next)
    );

    gram_compress #(.IN_ROWS(8), .OUT_ROWS(2)) u_accumulate_im (
        .in_rows  ({base_im, part_im}),
        .out_rows (acc_im_next)
    );

    logic       acc_valid;
    logic       acc_square;
    logic       acc_last;
    logic [1:0] acc_target;
    logic       acc_bank;

    always_ff @(posedge clk) begin
        acc_re     <= acc_re_next;
        acc_im     <= acc_im_next;
        acc_square <= part_square;
        acc_last   <= part_last;
        acc_target <= part_target;
        acc_bank   <= part_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            acc_valid <= 1'b0;
        else
            acc_valid <= part_valid;
    end

    // ------------------------------------------------------------------------
    // Final sums
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (acc_last) begin
            sum_re <= acc_re[26:0] + acc_re[53:27];
            sum_im <= acc_im[26:0] + acc_im[53:27];
        end
        sum_square <= acc_square;
        sum_target <= acc_target;
        sum_bank   <= acc_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= acc_valid && acc_last;
    end

endmodule
