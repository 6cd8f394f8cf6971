// ----------------------------------------------------------------------------
// gram_former.sv
// Scaled Gram matrix of each TH in factor order
// ----------------------------------------------------------------------------

module gram_former #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         pass_start,
    input  logic [23:0]  cfg_sigma2,
    input  logic [191:0] cfg_hyp,

    input  logic         ring_nonempty,
    output logic         rd_req,
    input  logic         rd_valid,
    input  logic [383:0] rd_data,
    input  logic [10:0]  rd_tag,

    output logic         g_valid,
    input  logic         g_ready,
    output logic [71:0]  g_diag,
    output logic [107:0] g_off_re,
    output logic [107:0] g_off_im,
    output logic [4:0]   g_shift,
    output logic [10:0]  g_tag
);

    // The 16-step schedule below hands the 32 lane operations of a TH to exactly two lanes.
    // One or three lanes would need a different schedule, so they are rejected at elaboration.
    if (LANES != 2) begin : lanes_unsupported
        $error("gram_former: only LANES = 2 is supported");
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    // A TH owns one of two output banks from its request until the factor unit accepts it,
    // so at most two are in flight and the lanes never have to stall.
    logic       busy;
    logic [3:0] step;
    logic [1:0] request_age;
    logic [1:0] reserved;
    logic       accept;
    logic       issue;

    assign accept = g_valid && g_ready;

    // The word of the next TH may land in the cycle of step 15 at the earliest
    assign issue = !rd_req && request_age == 2'b00 && ring_nonempty && reserved != 2'd2
                   && (!busy || step >= 4'd12);

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_req      <= 1'b0;
            request_age <= 2'b00;
            reserved    <= 2'd0;
        end else begin
            rd_req      <= issue;
            request_age <= {request_age[0], rd_req};
            reserved    <= reserved + 2'(rd_req) - 2'(accept);
        end
    end

    // ------------------------------------------------------------------------
    // Word capture in factor order
    // ------------------------------------------------------------------------

    logic [3:0]  hyp_index;
    logic [15:0] hyp_word;
    logic [23:0] column_next [4][4];

    assign hyp_index = rd_tag[4:1];
    assign hyp_word  = hyp_index < 4'd12 ? cfg_hyp[16*hyp_index +: 16] : 16'h0000;

    // column[p][r] is H[r][PERM[p]], the entry of row r at factor position p
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int r = 0; r < 4; r++) begin
                case (hyp_word[4+2*p +: 2])
                    2'd0:    column_next[p][r] = rd_data[24*(4*r+0) +: 24];
                    2'd1:    column_next[p][r] = rd_data[24*(4*r+1) +: 24];
                    2'd2:    column_next[p][r] = rd_data[24*(4*r+2) +: 24];
                    default: column_next[p][r] = rd_data[24*(4*r+3) +: 24];
                endcase
            end
        end
    end

    logic [23:0] column [4][4];

    always_ff @(posedge clk) begin
        if (rd_valid)
            column <= column_next;
    end

    // ------------------------------------------------------------------------
    // Step counter and banks
    // ------------------------------------------------------------------------

    logic fill_bank;
    logic lane_bank;
    logic read_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy      <= 1'b0;
            step      <= 4'd0;
            fill_bank <= 1'b0;
        end else if (rd_valid) begin
            busy      <= 1'b1;
            step      <= 4'd0;
            fill_bank <= !fill_bank;
        end else if (busy) begin
            busy      <= step != 4'd15;
            step      <= step + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid)
            lane_bank <= fill_bank;
    end

    // ------------------------------------------------------------------------
    // Lane schedule
    // ------------------------------------------------------------------------

    // Steps 0-3 square two entries of a column at a time (diagonals 0, 1 on lane 0 and 2, 3 on lane 1).
    // Steps 4-15 take one row per step of the off-diagonals (1,0) (2,0) (3,0) on lane 0
    // and (2,1) (3,1) (3,2) on lane 1.
    logic        op_square;
    logic        op_first;
    logic        op_last;
    logic [1:0]  op_target;
    logic [1:0]  row;
    logic [23:0] lane_p [2];
    logic [23:0] lane_q [2];

    assign row       = step[1:0];
    assign op_square = step[3:2] == 2'd0;
    assign op_first  = op_square ? !step[0] : row == 2'd0;
    assign op_last   = op_square ? step[0] : row == 2'd3;
    assign op_target = op_square ? {1'b0, step[1]} : step[3:2] - 2'd1;

    always_comb begin
        if (op_square) begin
            lane_p[0] = column[{1'b0, step[1]}][{step[0], 1'b0}];
            lane_q[0] = column[{1'b0, step[1]}][{step[0], 1'b1}];
            lane_p[1] = column[{1'b1, step[1]}][{step[0], 1'b0}];
            lane_q[1] = column[{1'b1, step[1]}][{step[0], 1'b1}];
        end else begin
            lane_p[0] = column[step[3:2]][row];
            lane_q[0] = column[0][row];
            case (step[3:2])
                2'd1: begin
                    lane_p[1] = column[2][row];
                    lane_q[1] = column[1][row];
                end
                2'd2: begin
                    lane_p[1] = column[3][row];
                    lane_q[1] = column[1][row];
                end
                default: begin
                    lane_p[1] = column[3][row];
                    lane_q[1] = column[2][row];
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic               sum_valid  [2];
    logic               sum_square [2];
    logic [1:0]         sum_target [2];
    logic               sum_bank   [2];
    logic signed [26:0] sum_re     [2];
    logic signed [26:0] sum_im     [2];

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
        gram_lane u_lane (
            .clk        (clk),
            .rst        (rst),
            .op_valid   (busy),
            .op_square  (op_square),
            .op_first   (op_first),
            .op_last    (op_last),
            .op_target  (op_target),
            .op_bank    (lane_bank),
            .op_p       (lane_p[lane]),
            .op_q       (lane_q[lane]),
            .sigma2     (cfg_sigma2),
            .sum_valid  (sum_valid[lane]),
            .sum_square (sum_square[lane]),
            .sum_target (sum_target[lane]),
            .sum_bank   (sum_bank[lane]),
            .sum_re     (sum_re[lane]),
            .sum_im     (sum_im[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Diagonals and normalization shift
    // ------------------------------------------------------------------------

    // Both lanes run the same schedule, so lane 0 stands for both in the control below
    logic        diag_done;
    logic        off_done;
    logic [25:0] diag_hold [2][2];
    logic        shift_go;
    logic        shift_bank;

    assign diag_done = sum_valid[0] && sum_square[0];
    assign off_done  = sum_valid[0] && !sum_square[0];

    // A diagonal is the sum of its real side (with sigma2) and its imaginary side
    always_ff @(posedge clk) begin
        if (diag_done) begin
            diag_hold[0][sum_target[0][0]] <= 26'(sum_re[0] + sum_im[0]);
            diag_hold[1][sum_target[0][0]] <= 26'(sum_re[1] + sum_im[1]);
        end
        shift_bank <= sum_bank[0];
    end

    always_ff @(posedge clk) begin
        if (rst)
            shift_go <= 1'b0;
        else
            shift_go <= diag_done && sum_target[0][0];
    end

    // Bank registers
    logic [10:0] bank_tag   [2];
    logic [1:0]  bank_rank  [2];
    logic [3:0]  bank_shift [2];
    logic [16:0] bank_diag  [2][4];
    logic [17:0] bank_re    [2][6];
    logic [17:0] bank_im    [2][6];
    logic        bank_full  [2];

    // The leading one of the OR of the diagonals is that of their maximum
    logic [1:0]  shift_rank;
    logic [25:0] diag_or;
    logic [3:0]  shift_value;

    assign shift_rank = bank_rank[shift_bank];
    assign diag_or    = diag_hold[0][0]
                        | (shift_rank >= 2'd1 ? diag_hold[0][1] : 26'd0)
                        | (shift_rank >= 2'd2 ? diag_hold[1][0] : 26'd0)
                        | (shift_rank == 2'd3 ? diag_hold[1][1] : 26'd0);

    always_comb begin
        shift_value = 4'd0;
        for (int b = 17; b < 26; b++) begin
            if (diag_or[b])
                shift_value = 4'(b - 16);
        end
    end

    logic diag_go;
    logic diag_bank;

    always_ff @(posedge clk) begin
        if (shift_go)
            bank_shift[shift_bank] <= shift_value;
        diag_bank <= shift_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            diag_go <= 1'b0;
        else
            diag_go <= shift_go;
    end

    // ------------------------------------------------------------------------
    // Rounding
    // ------------------------------------------------------------------------

    // The held diagonal pair of each lane goes through its rounders in the free cycle after the shift
    logic               round_bank;
    logic [3:0]         round_shift;
    logic signed [26:0] round_re [2];
    logic signed [26:0] round_im [2];
    logic [17:0]        result_re [2];
    logic [17:0]        result_im [2];

    assign round_bank  = diag_go ? diag_bank : sum_bank[0];
    assign round_shift = bank_shift[round_bank];

    for (genvar lane = 0; lane < 2; lane++) begin : rounders
        assign round_re[lane] = diag_go ? signed'({1'b0, diag_hold[lane][0]}) : sum_re[lane];
        assign round_im[lane] = diag_go ? signed'({1'b0, diag_hold[lane][1]}) : sum_im[lane];

        gram_round u_round_re (
            .clk      (clk),
            .value    (round_re[lane]),
            .shift    (round_shift),
            .diagonal (diag_go),
            .result   (result_re[lane])
        );

        gram_round u_round_im (
            .clk      (clk),
            .value    (round_im[lane]),
            .shift    (round_shift),
            .diagonal (diag_go),
            .result   (result_im[lane])
        );
    end

    logic       write_valid;
    logic       write_diag;
    logic [1:0] write_target;
    logic       write_bank;

    always_ff @(posedge clk) begin
        write_diag   <= diag_go;
        write_target <= sum_target[0];
        write_bank   <= round_bank;
    end

    always_ff @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= diag_go || off_done;
    end

    // ------------------------------------------------------------------------
    // Output banks
    // ------------------------------------------------------------------------

    // Positions at or above the rank are padding: diagonal 2^16, off-diagonals of their rows 0
    logic [1:0] write_rank;
    logic [1:0] off_row [2];

    assign write_rank = bank_rank[write_bank];
    assign off_row[0] = write_target + 2'd1;
    assign off_row[1] = write_target == 2'd0 ? 2'd2 : 2'd3;

    always_ff @(posedge clk) begin
        if (rd_valid) begin
            bank_tag[fill_bank]  <= rd_tag;
            bank_rank[fill_bank] <= hyp_word[1:0];
        end

        if (write_valid && write_diag) begin
            for (int lane = 0; lane < 2; lane++) begin
                bank_diag[write_bank][2*lane]   <= 2'(2*lane) > write_rank ? 17'h1_0000 : result_re[lane][16:0];
                bank_diag[write_bank][2*lane+1] <= 2'(2*lane+1) > write_rank ? 17'h1_0000 : result_im[lane][16:0];
            end
        end

        if (write_valid && !write_diag) begin
            for (int lane = 0; lane < 2; lane++) begin
                bank_re[write_bank][3*lane+int'(write_target)] <= off_row[lane] > write_rank ? 18'd0 : result_re[lane];
                bank_im[write_bank][3*lane+int'(write_target)] <= off_row[lane] > write_rank ? 18'd0 : result_im[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_full[0] <= 1'b0;
            bank_full[1] <= 1'b0;
            read_bank    <= 1'b0;
        end else begin
            if (accept) begin
                bank_full[read_bank] <= 1'b0;
                read_bank            <= !read_bank;
            end
            if (write_valid && !write_diag && write_target == 2'd2)
                bank_full[write_bank] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Bundle to the factor unit
    // ------------------------------------------------------------------------

    assign g_valid = bank_full[read_bank];
    assign g_shift = {1'b0, bank_shift[read_bank]};
    assign g_tag   = bank_tag[read_bank];

    for (genvar k = 0; k < 4; k++) begin : diag_out
        assign g_diag[18*k +: 18] = {1'b0, bank_diag[read_bank][k]};
    end

    for (genvar k = 0; k < 6; k++) begin : off_out
        assign g_off_re[18*k +: 18] = bank_re[read_bank][k];
        assign g_off_im[18*k +: 18] = bank_im[read_bank][k];
    end

    // ------------------------------------------------------------------------
    // Interface checks
    // ------------------------------------------------------------------------

    // The capture relies on each word arriving exactly two cycles after its request
    rd_valid_two_cycles : assert property (@(posedge clk) disable iff (rst)
        rd_valid == request_age[1]);

    // A word must not replace the one the lanes still read
    rd_valid_after_last_step : assert property (@(posedge clk) disable iff (rst)
        !rd_valid || !busy || step == 4'd15);

endmodule
