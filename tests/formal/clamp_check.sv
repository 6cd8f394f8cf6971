// ----------------------------------------------------------------------------
// clamp_check.sv
// Lane 1 imaginary clamp within the rank
// ----------------------------------------------------------------------------

module clamp_check (
    input logic               clk,
    input logic               write_valid,
    input logic               write_diag,
    input logic [1:0]         write_rank,
    input logic [1:0]         off_row,
    input logic               negative,
    input logic               high_zero,

    input logic               rd_valid,
    input logic               busy,
    input logic [3:0]         step,
    input logic               op_first,
    input logic               op_last,
    input logic [23:0]        column [4][4],
    input logic [23:0]        lane_p [2],
    input logic [23:0]        lane_q [2],
    input logic               diag_valid,
    input logic               diag_square,
    input logic [1:0]         diag_target,
    input logic               sum_valid,
    input logic               sum_square,
    input logic [1:0]         sum_target,
    input logic signed [26:0] sum_im,
    input logic [25:0]        diag_hold [2][2]
);

    // The positive clamp acts when a non-negative value keeps bits above bit 16 after the shift
    logic clamp;
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    assign clamp = !negative && !high_zero;

`ifdef OFF_DIAGONAL
`ifdef WRONG_RANK
    // Deliberately wrong: also the row just above the rank
    off_within_rank : assert property (@(posedge clk)
        !(started && write_valid && !write_diag && 3'(off_row) <= 3'(write_rank) + 3'd1 && clamp));
`else
    off_within_rank : assert property (@(posedge clk)
        !(started && write_valid && !write_diag && off_row <= write_rank && clamp));
`endif
`elsif WRONG_RANK
    // Deliberately wrong: the diagonal at position 3 for every rank
    diag_within_rank : assert property (@(posedge clk) !(started && write_valid && write_diag && clamp));
`else
    diag_within_rank : assert property (@(posedge clk)
        !(started && write_valid && write_diag && write_rank == 2'd3 && clamp));
`endif

`ifdef LANE_BOUND

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------

    // Square step 2k+s of lane l reads rows 2s and 2s+1 of column 2l+k. Off-diagonal step
    // 4+4t+r of lane 1 reads row r of columns (2,1), (3,1) and (3,2) for t = 0, 1 and 2.
    logic [1:0] square_column [2];
    logic [1:0] p_column;
    logic [1:0] q_column;
    logic [1:0] row;

    assign square_column[0] = {1'b0, step[1]};
    assign square_column[1] = {1'b1, step[1]};
    assign p_column         = step[3:2] == 2'd1 ? 2'd2 : 2'd3;
    assign q_column         = step[3:2] == 2'd3 ? 2'd2 : 2'd1;
    assign row              = step[1:0];

    always_comb begin
        if (busy && step < 4'd4) begin
            for (int lane = 0; lane < 2; lane++) begin
                assert (lane_p[lane] == column[square_column[lane]][{step[0], 1'b0}]);
                assert (lane_q[lane] == column[square_column[lane]][{step[0], 1'b1}]);
            end
        end
        if (busy && step >= 4'd4) begin
            off_p : assert (lane_p[1] == column[p_column][row]);
            off_q : assert (lane_q[1] == column[q_column][row]);
        end
    end

    // ------------------------------------------------------------------------
    // Operand history
    // ------------------------------------------------------------------------

    // A sum leaving a lane in cycle n holds the steps of cycles n-7 to n-4. A column load
    // in cycle c changes the operands from cycle c+1, so it reaches the sums from c+5.
    // The history powers up as if every cycle had been a load, never a first step.
    logic [6:0] load_history = '1;
    logic [6:0] first_history = '0;
    logic [6:0] last_history = '0;
    logic [6:0] busy_history = '0;
    logic [3:0] step_history [7];

    always_ff @(posedge clk) begin
        load_history    <= {load_history[5:0], rd_valid};
        first_history   <= {first_history[5:0], op_first};
        last_history    <= {last_history[5:0], op_last};
        busy_history    <= {busy_history[5:0], busy};
        step_history[0] <= step;
        for (int k = 1; k < 7; k++)
            step_history[k] <= step_history[k-1];
    end

`ifdef WRONG_LOAD_DELAY
    // Deliberately wrong: a load taken to reach the sums one cycle early
    logic [2:0] load_reach;
    assign load_reach = load_history[5:3];
`else
    logic [2:0] load_reach;
    assign load_reach = load_history[6:4];
`endif

    // Steps of cycles n-4 back to n-7 in the current cycle n
    function automatic logic window(input int length, input logic [3:0] first_step);
        logic ok;
        ok = first_history[length+2] && busy_history[length+2] && step_history[length+2] == first_step
             && last_history[3];
        for (int k = 3; k < length + 2; k++)
            ok = ok && !first_history[k] && busy_history[k] && step_history[k] == first_step + 4'(length + 2 - k);
        return ok;
    endfunction

    // ------------------------------------------------------------------------
    // Diagonal pairing
    // ------------------------------------------------------------------------

    // stale[c] is set while diag_hold of column c was not formed from the column contents
    // that the lanes read now, or from a window of other steps
    logic [3:0] stale = '1;
    logic       diag_window;

    assign diag_window = window(2, {2'b00, diag_target[0], 1'b0});

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (diag_valid && diag_square && diag_target[0] == c[0])
                stale[c] <= load_reach[0] || !diag_window;
            else
                stale[c] <= stale[c] || load_reach[0];
        end
    end

    // ------------------------------------------------------------------------
    // Bound on the lane 1 imaginary sums
    // ------------------------------------------------------------------------

    logic [1:0]         pair_p;
    logic [1:0]         pair_q;
    logic               off_sum;
    logic               paired;
    logic signed [27:0] bound;
    logic signed [27:0] value;

    assign pair_p  = sum_target == 2'd0 ? 2'd2 : 2'd3;
    assign pair_q  = sum_target == 2'd2 ? 2'd2 : 2'd1;
    assign off_sum = sum_valid && !sum_square;
    assign paired  = window(4, 4'd4 + {sum_target, 2'b00}) && load_reach == 3'b000
                     && !stale[pair_p] && !stale[pair_q];

    assign bound = diag_hold[pair_p[1]][pair_p[0]] > diag_hold[pair_q[1]][pair_q[0]]
                   ? 28'(diag_hold[pair_p[1]][pair_p[0]]) : 28'(diag_hold[pair_q[1]][pair_q[0]]);
    assign value = 28'(sum_im);

    // Every off-diagonal sum of a TH is formed from the column contents of its diagonals
    off_paired : assert property (@(posedge clk) !(started && off_sum && !paired));

    // Im(sum conj(p) q) lies within the larger of |p|^2 + sigma2 and |q|^2 + sigma2, as the
    // lane arithmetic and the bound lemmas show for a paired sum
`ifdef WRONG_BOUND
    // Deliberately wrong: the bound one above the larger diagonal
    off_bound : assume property (@(posedge clk)
        !(off_sum && paired) || (value <= bound + 28'sd1 && -value <= bound + 28'sd1));
`else
    off_bound : assume property (@(posedge clk) !(off_sum && paired) || (value <= bound && -value <= bound));
`endif

`endif

endmodule

bind gram_former clamp_check u_clamp_check (
    .clk         (clk),
    .write_valid (write_valid),
    .write_diag  (write_diag),
    .write_rank  (write_rank),
    .off_row     (off_row[1]),
    .negative    (rounders[1].u_round_im.negative),
    .high_zero   (rounders[1].u_round_im.high_zero),
    .rd_valid    (rd_valid),
    .busy        (busy),
    .step        (step),
    .op_first    (op_first),
    .op_last     (op_last),
    .column      (column),
    .lane_p      (lane_p),
    .lane_q      (lane_q),
    .diag_valid  (sum_valid[0]),
    .diag_square (sum_square[0]),
    .diag_target (sum_target[0]),
    .sum_valid   (sum_valid[1]),
    .sum_square  (sum_square[1]),
    .sum_target  (sum_target[1]),
    .sum_im      (sum_im[1]),
    .diag_hold   (diag_hold)
);
