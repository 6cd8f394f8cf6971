// ----------------------------------------------------------------------------
// factor_miter.sv
// Two factor loops and stores, off-diagonal words apart
// ----------------------------------------------------------------------------

module factor_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         g_valid,
    input  logic [71:0]  g_diag,
    input  logic [107:0] first_off_re,
    input  logic [107:0] first_off_im,
    input  logic [107:0] second_off_re,
    input  logic [107:0] second_off_im,
    input  logic [4:0]   g_shift,
    input  logic [10:0]  g_tag,
`ifdef GRAM_FACTOR
    input  logic         second_valid,
    input  logic [71:0]  second_diag,
    input  logic [4:0]   second_shift,
    input  logic [10:0]  second_tag,
`endif
    input  logic         s_ready
);

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    // The first cycle is a reset. The stores and the output registers of the factor loops
    // power up in the same free state in both copies, and every other register of the loops
    // in a free state of its own.
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    // ------------------------------------------------------------------------
    // Off-diagonal words
    // ------------------------------------------------------------------------

    // The Gram former drives the same words in both copies only while g_valid is high. The
    // composed model gives the second copy its own Gram former instead, and asserts this there.
`ifndef GRAM_FACTOR
    logic        second_valid;
    logic [71:0] second_diag;
    logic [4:0]  second_shift;
    logic [10:0] second_tag;

    assign second_valid = g_valid;
    assign second_diag  = g_diag;
    assign second_shift = g_shift;
    assign second_tag   = g_tag;

`ifndef WRONG_UNCONSTRAINED
    always_comb
        if (g_valid)
            assume (first_off_re == second_off_re && first_off_im == second_off_im);
`endif
`endif

    // ------------------------------------------------------------------------
    // Both copies
    // ------------------------------------------------------------------------

    logic         g_ready     [2];
    logic         credit_ok   [2];
    logic         credit_take [2];
    logic         f_valid     [2];
    logic [95:0]  f_l_re      [2];
    logic [95:0]  f_l_im      [2];
    logic [63:0]  f_r         [2];
    logic [10:0]  f_tag       [2];
    logic         busy        [2];
    logic         s_valid     [2];
    logic [95:0]  s_l_re      [2];
    logic [95:0]  s_l_im      [2];
    logic [63:0]  s_r         [2];
    logic [10:0]  s_tag       [2];

    factor_unit u_first (
        .clk         (clk),
        .rst         (rst),
        .g_valid     (g_valid),
        .g_ready     (g_ready[0]),
        .g_diag      (g_diag),
        .g_off_re    (first_off_re),
        .g_off_im    (first_off_im),
        .g_shift     (g_shift),
        .g_tag       (g_tag),
        .credit_ok   (credit_ok[0]),
        .credit_take (credit_take[0]),
        .f_valid     (f_valid[0]),
        .f_l_re      (f_l_re[0]),
        .f_l_im      (f_l_im[0]),
        .f_r         (f_r[0]),
        .f_tag       (f_tag[0]),
        .busy        (busy[0])
    );

    factor_store u_first_store (
        .clk         (clk),
        .rst         (rst),
        .f_valid     (f_valid[0]),
        .f_l_re      (f_l_re[0]),
        .f_l_im      (f_l_im[0]),
        .f_r         (f_r[0]),
        .f_tag       (f_tag[0]),
        .credit_ok   (credit_ok[0]),
        .credit_take (credit_take[0]),
        .s_valid     (s_valid[0]),
        .s_ready     (s_ready),
        .s_l_re      (s_l_re[0]),
        .s_l_im      (s_l_im[0]),
        .s_r         (s_r[0]),
        .s_tag       (s_tag[0])
    );

    factor_unit u_second (
        .clk         (clk),
        .rst         (rst),
        .g_valid     (second_valid),
        .g_ready     (g_ready[1]),
        .g_diag      (second_diag),
        .g_off_re    (second_off_re),
        .g_off_im    (second_off_im),
        .g_shift     (second_shift),
        .g_tag       (second_tag),
        .credit_ok   (credit_ok[1]),
        .credit_take (credit_take[1]),
        .f_valid     (f_valid[1]),
        .f_l_re      (f_l_re[1]),
        .f_l_im      (f_l_im[1]),
        .f_r         (f_r[1]),
        .f_tag       (f_tag[1]),
        .busy        (busy[1])
    );

    factor_store u_second_store (
        .clk         (clk),
        .rst         (rst),
        .f_valid     (f_valid[1]),
        .f_l_re      (f_l_re[1]),
        .f_l_im      (f_l_im[1]),
        .f_r         (f_r[1]),
        .f_tag       (f_tag[1]),
        .credit_ok   (credit_ok[1]),
        .credit_take (credit_take[1]),
        .s_valid     (s_valid[1]),
        .s_ready     (s_ready),
        .s_l_re      (s_l_re[1]),
        .s_l_im      (s_l_im[1]),
        .s_r         (s_r[1]),
        .s_tag       (s_tag[1])
    );

`define BOTH(path) (u_first.path == u_second.path)
`define BOTH_STORE(path) (u_first_store.path == u_second_store.path)

    // ------------------------------------------------------------------------
    // Arithmetic units
    // ------------------------------------------------------------------------

    // The run script cuts the results of the five arithmetic units to free values in both
    // copies. A unit of the second copy then repeats the first copy's result whenever its
    // operands matched at issue, which factor_latency proves for the unaltered units.
    logic recip_match;
    logic square_match;
    logic update_match;
    logic diagonal_match;
    logic scale_match;
    logic trail_match;

    assign recip_match    = `BOTH(pivot);
    assign square_match   = `BOTH(square_re) && `BOTH(square_im);
    assign update_match   = `BOTH(update_square) && `BOTH(update_mantissa) && `BOTH(update_amount);
    assign diagonal_match = `BOTH(update_diagonal);
    assign scale_match    = `BOTH(scale_re) && `BOTH(scale_im) && `BOTH(scale_mantissa)
                            && `BOTH(scale_exponent);
    assign trail_match    = `BOTH(trail_scaled_re) && `BOTH(trail_scaled_im)
                            && `BOTH(trail_column_re) && `BOTH(trail_column_im)
                            && `BOTH(trail_entry_re) && `BOTH(trail_entry_im);

    // Bit j holds the match of j + 1 cycles ago, and nothing is known before power-up
    logic [8:0] recip_history    = '0;
    logic [5:0] square_history   = '0;
    logic [4:0] update_history   = '0;
    logic [0:0] diagonal_history = '0;
    logic [3:0] scale_history    = '0;
    logic [3:0] trail_history    = '0;

    always_ff @(posedge clk) begin
        recip_history    <= {recip_history[7:0], recip_match};
        square_history   <= {square_history[4:0], square_match};
        update_history   <= {update_history[3:0], update_match};
        diagonal_history <= diagonal_match;
        scale_history    <= {scale_history[2:0], scale_match};
        trail_history    <= {trail_history[2:0], trail_match};
    end

    always_comb begin
        if (recip_history[8])
            assume (`BOTH(recip_mantissa) && `BOTH(recip_exponent));
        if (square_history[5])
            assume (`BOTH(square_mantissa) && `BOTH(square_shift));
        if (update_history[4] && diagonal_history[0])
            assume (`BOTH(update_result));
        if (scale_history[3])
            assume (`BOTH(scaled_re) && `BOTH(scaled_im));
        if (trail_history[3])
            assume (`BOTH(updated_re) && `BOTH(updated_im));
    end

    // ------------------------------------------------------------------------
    // Frame ownership
    // ------------------------------------------------------------------------

    // A value belongs to the TH that is now `owner` frames old, which is live while its
    // frame_valid bit is set. Owners past frame 3 have left the loop.
    function automatic logic live(input logic [3:0] frame_valid, input int owner);
        return owner >= 0 && owner <= 3 && frame_valid[owner];
    endfunction

    // Register written at the end of phase `written` for the TH then `owner` frames old
    function automatic int held_owner(input logic [3:0] phase, input int written, input int owner);
        return int'(phase) > written ? owner : owner + 1;
    endfunction

    // Operands issued `age` cycles ago, from a table of owners by issue phase (7 for none)
    function automatic logic issue_live(input logic [3:0] phase, input logic [3:0] frame_valid,
                                        input logic [15:0][2:0] owners, input int age);
        int issue;
        int owner;
        issue = (int'(phase) - age + 16) % 16;
        owner = int'(owners[issue]);
        if (owner == 7)
            return 1'b0;
        if (int'(phase) < age)
            owner = owner + 1;
        return live(frame_valid, owner);
    endfunction

    // Issue schedule of each unit, phase 15 first
    localparam logic [15:0][2:0] RECIP_OWNER    = {3'd0, 3'd1, 3'd2, {12{3'd7}}, 3'd0};
    localparam logic [15:0][2:0] SQUARE_OWNER   = {{10{3'd7}}, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2};
    localparam logic [15:0][2:0] UPDATE_OWNER   = {{3{3'd7}}, 3'd1, 3'd0, 3'd0, 3'd0, 3'd1, 3'd2,
                                                   {7{3'd7}}};
    localparam logic [15:0][2:0] DIAGONAL_OWNER = {3'd0, 3'd0, 3'd0, 3'd1, 3'd2, {10{3'd7}}, 3'd2};
    localparam logic [15:0][2:0] SCALE_OWNER    = {{3{3'd7}}, 3'd0, 3'd1, 3'd0, 3'd0, 3'd1, 3'd2,
                                                   {7{3'd7}}};
    localparam logic [15:0][2:0] TRAIL_OWNER    = {3'd0, 3'd0, 3'd0, 3'd1, {12{3'd7}}};

    logic [3:0] phase;
    logic [3:0] frame_valid;

    assign phase       = u_first.phase;
    assign frame_valid = u_first.frame_valid;

`define HELD(path, written, owner) \
    if (live(frame_valid, held_owner(phase, written, owner))) assert (`BOTH(path));

`define ISSUED(history, owners, length) \
    for (int j = 0; j < length; j++) \
        if (issue_live(phase, frame_valid, owners, j + 1)) assert (history[j]);

    // ------------------------------------------------------------------------
    // Helper assertions
    // ------------------------------------------------------------------------

`ifndef WRONG_UNCONSTRAINED
    // Control of the loop
    always_comb begin
        if (started) begin
            assert (`BOTH(phase));
            assert (`BOTH(frame_valid));
            assert (`BOTH(f_valid));
        end
    end

    // Operand matches in flight
    always_comb begin
        if (started) begin
            `ISSUED(recip_history, RECIP_OWNER, 9)
            `ISSUED(square_history, SQUARE_OWNER, 6)
            `ISSUED(update_history, UPDATE_OWNER, 5)
            `ISSUED(diagonal_history, DIAGONAL_OWNER, 1)
            `ISSUED(scale_history, SCALE_OWNER, 4)
            `ISSUED(trail_history, TRAIL_OWNER, 4)
        end
    end

    // Input bundle, pivot and held values
    always_comb begin
        if (started) begin
            for (int i = 0; i < 3; i++) begin
                `HELD(input_diag[i], 15, -1)
            end
            for (int i = 0; i < 6; i++) begin
                `HELD(input_re[i], 15, -1)
                `HELD(input_im[i], 15, -1)
            end
            `HELD(input_shift, 15, -1)
            `HELD(input_tag, 15, -1)

            case (phase)
                4'd0:  if (live(frame_valid, 0)) assert (`BOTH(pivot));
                4'd13: if (live(frame_valid, 2)) assert (`BOTH(pivot));
                4'd14: if (live(frame_valid, 1)) assert (`BOTH(pivot));
                4'd15: if (live(frame_valid, 0)) assert (`BOTH(pivot));
                default: ;
            endcase

            `HELD(hold_mantissa[0], 9, 0)
            `HELD(hold_exponent[0], 9, 0)
            `HELD(hold_mantissa[1], 8, 1)
            `HELD(hold_exponent[1], 8, 1)

            case (phase)
                4'd7: begin
                    `HELD(hold_square, 6, 2)
                    `HELD(hold_shift, 6, 2)
                end
                4'd8: begin
                    `HELD(hold_square, 7, 1)
                    `HELD(hold_shift, 7, 1)
                end
                default: begin
                    `HELD(hold_square, 8, 1)
                    `HELD(hold_shift, 8, 1)
                end
            endcase

            `HELD(diagonal_after0[0], 15, 0)
            `HELD(diagonal_after0[1], 0, 1)
            `HELD(diagonal_after1, 1, 2)

            `HELD(column1_re[0], 1, 1)
            `HELD(column1_im[0], 1, 1)
            `HELD(column1_re[1], 2, 1)
            `HELD(column1_im[1], 2, 1)
            `HELD(trail_after0_re, 3, 1)
            `HELD(trail_after0_im, 3, 1)
            `HELD(column2_re, 0, 2)
            `HELD(column2_im, 0, 2)
        end
    end

    // Result staging banks
    always_comb begin
        if (started) begin
            `HELD(bank0_r0, 9, 0)
            `HELD(bank0_l20, 13, 0)
            `HELD(bank0_l30, 14, 0)

            `HELD(bank1_tag, 15, 0)
            `HELD(bank1_shift, 15, 0)
            `HELD(bank1_r[0], 15, 0)
            `HELD(bank1_l20, 15, 0)
            `HELD(bank1_l30, 15, 0)
            `HELD(bank1_l10, 0, 1)
            `HELD(bank1_r[1], 8, 1)
            `HELD(bank1_l31, 12, 1)

            `HELD(bank2_tag, 15, 1)
            `HELD(bank2_shift, 15, 1)
            `HELD(bank2_r[0], 15, 1)
            `HELD(bank2_r[1], 15, 1)
            `HELD(bank2_l10, 15, 1)
            `HELD(bank2_l20, 15, 1)
            `HELD(bank2_l30, 15, 1)
            `HELD(bank2_l31, 15, 1)
            `HELD(bank2_l21, 15, 1)
            `HELD(bank2_r[2], 7, 2)
            `HELD(bank2_l32, 11, 2)

            `HELD(bank3_tag, 15, 2)
            `HELD(bank3_shift, 15, 2)
            for (int i = 0; i < 3; i++) begin
                `HELD(bank3_r[i], 15, 2)
            end
            for (int i = 0; i < 6; i++) begin
                `HELD(bank3_l[i], 15, 2)
            end
            `HELD(bank3_r[3], 6, 3)
        end
    end

    // Factor stores, including every word of both macros
    always_comb begin
        if (started) begin
            assert (`BOTH_STORE(credits));
            assert (`BOTH_STORE(write_pointer));
            assert (`BOTH_STORE(read_pointer));
            assert (`BOTH_STORE(read_pending));
            assert (`BOTH_STORE(pending_slot));
            for (int i = 0; i < 8; i++) begin
                assert (`BOTH_STORE(tags[i]));
            end
            if (u_first_store.read_pending) begin
                assert (`BOTH_STORE(u_fac0.u_macro.rd_out));
                assert (`BOTH_STORE(u_fac1.u_macro.rd_out));
            end
        end
    end
`endif

    // Same power-up state of the stores and of the loop outputs, which a store writes in the
    // reset cycle
    always_comb begin
        if (!started) begin
            assume (rst);
            assume (`BOTH(f_valid) && `BOTH(bank3_tag) && `BOTH(bank3_r[0]) && `BOTH(bank3_r[1])
                    && `BOTH(bank3_r[2]) && `BOTH(bank3_r[3]));
            for (int i = 0; i < 6; i++) begin
                assume (`BOTH(bank3_l[i]));
            end
            assume (`BOTH_STORE(credits) && `BOTH_STORE(write_pointer) && `BOTH_STORE(read_pointer)
                    && `BOTH_STORE(read_pending) && `BOTH_STORE(pending_slot) && `BOTH_STORE(s_valid)
                    && `BOTH_STORE(s_l_re) && `BOTH_STORE(s_l_im) && `BOTH_STORE(s_r)
                    && `BOTH_STORE(s_tag));
            for (int i = 0; i < 8; i++) begin
                assume (`BOTH_STORE(tags[i]));
            end
            assume (`BOTH_STORE(u_fac0.u_macro.words) && `BOTH_STORE(u_fac1.u_macro.words));
            assume (`BOTH_STORE(u_fac0.u_macro.rd_out) && `BOTH_STORE(u_fac1.u_macro.rd_out));
        end
    end

    // ------------------------------------------------------------------------
    // Outputs and store words
    // ------------------------------------------------------------------------

    // The factor words leave the loop only with f_valid, and everything else is compared in
    // every cycle. The wrong property keeps only the loop outputs, because the wide store
    // comparisons make every step of a deep run slow.
    always_comb begin
        if (started) begin
            assert (g_ready[1] == g_ready[0]);
            assert (credit_take[1] == credit_take[0]);
            assert (credit_ok[1] == credit_ok[0]);
            assert (busy[1] == busy[0]);
            assert (f_valid[1] == f_valid[0]);
            if (f_valid[0]) begin
                assert (f_l_re[1] == f_l_re[0]);
                assert (f_l_im[1] == f_l_im[0]);
                assert (f_r[1] == f_r[0]);
                assert (f_tag[1] == f_tag[0]);
            end
`ifndef WRONG_UNCONSTRAINED
            assert (s_valid[1] == s_valid[0]);
            assert (s_l_re[1] == s_l_re[0]);
            assert (s_l_im[1] == s_l_im[0]);
            assert (s_r[1] == s_r[0]);
            assert (s_tag[1] == s_tag[0]);
            assert (`BOTH_STORE(u_fac0.u_macro.words));
            assert (`BOTH_STORE(u_fac1.u_macro.words));
`endif
        end
    end

endmodule
