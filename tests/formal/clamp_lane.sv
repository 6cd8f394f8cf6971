// ----------------------------------------------------------------------------
// clamp_lane.sv
// Gram lane sums over the steps of a target
// ----------------------------------------------------------------------------

module clamp_lane (
    input logic               clk,
    input logic [23:0]        op_p,
    input logic [23:0]        op_q,
    input logic               op_square,
    input logic               op_first,
    input logic               op_last,
    input logic [23:0]        sigma2,
    input logic [11:0]        x [4],
    input logic [11:0]        y [4],
    input logic [11:0]        extra,
    input logic               part_first,
    input logic               part_square,
    input logic               acc_last,
    input logic [24*27-1:0]   rows_re,
    input logic [25*27-1:0]   rows_im,
    input logic [6*27-1:0]    part_re_next,
    input logic [6*27-1:0]    part_im_next,
    input logic [6*27-1:0]    part_re,
    input logic [6*27-1:0]    part_im,
    input logic [2*27-1:0]    base_re,
    input logic [2*27-1:0]    base_im,
    input logic [2*27-1:0]    acc_re,
    input logic [2*27-1:0]    acc_im,
    input logic [2*27-1:0]    acc_re_next,
    input logic [2*27-1:0]    acc_im_next,
    input logic signed [26:0] sum_re,
    input logic signed [26:0] sum_im
);

    localparam logic [26:0] EIGHT_K = 27'h400_8000;

    function automatic logic [26:0] row_sum(input logic [25*27-1:0] rows, input int count);
        logic [26:0] total = '0;
        for (int r = 0; r < count; r++)
            total = total + rows[27*r +: 27];
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Compressors
    // ------------------------------------------------------------------------

    // The compressor outputs are cut to free values. Each keeps the row sum of its inputs
    // modulo 2^27, which clamp_compress proves on gram_compress for these row counts.
    always_comb begin
        assume (row_sum(part_re_next, 6) == row_sum(rows_re, 24));
        assume (row_sum(part_im_next, 6) == row_sum(rows_im, 25));
        assume (row_sum(acc_re_next, 2) == row_sum(part_re, 6) + row_sum(base_re, 2));
        assume (row_sum(acc_im_next, 2) == row_sum(part_im, 6) + row_sum(base_im, 2));
    end

    // ------------------------------------------------------------------------
    // Input history
    // ------------------------------------------------------------------------

    // Index k holds the value of cycle n-1-k in cycle n. A first step never appears
    // in the history at power-up, so every window below starts after it.
    logic [7:0]  first_history = '0;
    logic [7:0]  last_history;
    logic [7:0]  square_history;
    logic [23:0] p_last;
    logic [23:0] q_last;
    logic [23:0] sigma2_history [8];
    logic [26:0] re_history     [8];
    logic [26:0] im_history     [8];

    always_ff @(posedge clk) begin
        first_history  <= {first_history[6:0], op_first};
        last_history   <= {last_history[6:0], op_last};
        square_history <= {square_history[6:0], op_square};
        p_last            <= op_p;
        q_last            <= op_q;
        sigma2_history[0] <= sigma2;
        re_history[0]     <= row_sum(rows_re, 24);
        im_history[0]     <= row_sum(rows_im, 25);
        for (int k = 1; k < 8; k++) begin
            sigma2_history[k] <= sigma2_history[k-1];
            re_history[k]     <= re_history[k-1];
            im_history[k]     <= im_history[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    // The rows of a cycle are formed from the operands of the cycle before
    logic        square;
    logic [11:0] p_re;
    logic [11:0] p_im;
    logic [11:0] q_re;
    logic [11:0] q_im;
    logic [3:0]  cycles_run = '0;

    assign square = square_history[0];
    assign p_re   = p_last[11:0];
    assign p_im   = p_last[23:12];
    assign q_re   = q_last[11:0];
    assign q_im   = q_last[23:12];

    always_ff @(posedge clk)
        cycles_run <= {cycles_run[2:0], 1'b1};

    always_comb begin
        if (cycles_run[0]) begin
            operand_x0 : assert (x[0] == p_re);
            operand_y0 : assert (y[0] == (square ? p_re : q_re));
            operand_x1 : assert (x[1] == p_im);
            operand_y1 : assert (y[1] == (square ? p_im : q_im));
            operand_x2 : assert (x[2] == (square ? q_re : p_re));
            operand_y2 : assert (y[2] == (square ? q_re : q_im));
            operand_x3 : assert (x[3] == (square ? q_im : p_im));
            operand_y3 : assert (y[3] == (square ? q_im : ~q_re));
            operand_extra : assert (extra == (square ? 12'd0 : p_im));
        end
    end

    // ------------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------------

    // running_re and running_im follow the row sum of the accumulator once a first step has
    // reached it. The helpers below tie each stage to the one before, so that the induction
    // needs few steps.
    logic [26:0] running_re;
    logic [26:0] running_im;
    logic [26:0] running_re_last;
    logic [26:0] running_im_last;
    logic        seen_first = 1'b0;
    logic        seen_first_last = 1'b0;

    always_ff @(posedge clk) begin
        running_re      <= row_sum(part_re, 6) + (part_first ? row_sum(base_re, 2) : running_re);
        running_im      <= row_sum(part_im, 6) + (part_first ? row_sum(base_im, 2) : running_im);
        running_re_last <= running_re;
        running_im_last <= running_im;
        seen_first      <= seen_first || part_first;
        seen_first_last <= seen_first;
    end

    always_comb begin
        if (cycles_run[0])
            part_sums : assert (row_sum(part_re, 6) == re_history[0] && row_sum(part_im, 6) == im_history[0]);
        if (cycles_run[1])
            part_flags : assert (part_first == first_history[1] && part_square == square_history[1]);
        if (cycles_run[2])
            last_flag : assert (acc_last == last_history[2]);
        if (seen_first)
            acc_sums : assert (row_sum(acc_re, 2) == running_re && row_sum(acc_im, 2) == running_im);
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    // A target of L steps has its first step in cycle n-3-L and its last in n-4. The rows of
    // step m are formed in cycle m+1, and the start value is taken in cycle m+2 of the first.
    logic [26:0] expected_re [1:4];
    logic [26:0] expected_im [1:4];
    logic        window      [1:4];

    always_comb begin
        for (int length = 1; length <= 4; length++) begin
            window[length] = first_history[length+2] && last_history[3];
            for (int k = 3; k < length + 2; k++)
                window[length] = window[length] && !first_history[k];

            expected_re[length] = EIGHT_K + (square_history[length+2] ? 27'(sigma2_history[length]) : 27'd0);
            expected_im[length] = square_history[length+2] ? 27'd0 : EIGHT_K;
            for (int k = length + 1; k >= 2; k--) begin
`ifdef WRONG_WINDOW
                // Deliberately wrong: the rows one cycle later than the step
                expected_re[length] = re_history[k-1] + expected_re[length];
                expected_im[length] = im_history[k-1] + expected_im[length];
`else
                expected_re[length] = re_history[k] + expected_re[length];
                expected_im[length] = im_history[k] + expected_im[length];
`endif
            end
        end
    end

    always_comb begin
        if (cycles_run[3] && seen_first_last && last_history[3])
            sum_running : assert (sum_re == running_re_last && sum_im == running_im_last);
        for (int length = 1; length <= 4; length++) begin
            if (window[length]) begin
                assert (sum_re == expected_re[length]);
                assert (sum_im == expected_im[length]);
            end
        end
    end

endmodule

bind gram_lane clamp_lane u_clamp_lane (
    .clk          (clk),
    .op_p         (op_p),
    .op_q         (op_q),
    .op_square    (op_square),
    .op_first     (op_first),
    .op_last      (op_last),
    .sigma2       (sigma2),
    .x            (x),
    .y            (y),
    .extra        (extra),
    .part_first   (part_first),
    .part_square  (part_square),
    .acc_last     (acc_last),
    .rows_re      (rows_re),
    .rows_im      (rows_im),
    .part_re_next (part_re_next),
    .part_im_next (part_im_next),
    .part_re      (part_re),
    .part_im      (part_im),
    .base_re      (base_re),
    .base_im      (base_im),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .acc_re_next  (acc_re_next),
    .acc_im_next  (acc_im_next),
    .sum_re       (sum_re),
    .sum_im       (sum_im)
);
