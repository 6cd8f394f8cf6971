// ----------------------------------------------------------------------------
// factor_unit.sv
// Square-root-free LDL factor loop
// ----------------------------------------------------------------------------

module factor_unit #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         g_valid,
    output logic         g_ready,
    input  logic [71:0]  g_diag,
    input  logic [107:0] g_off_re,
    input  logic [107:0] g_off_im,
    input  logic [4:0]   g_shift,
    input  logic [10:0]  g_tag,

    input  logic         credit_ok,
    output logic         credit_take,

    output logic         f_valid,
    output logic [95:0]  f_l_re,
    output logic [95:0]  f_l_im,
    output logic [63:0]  f_r,
    output logic [10:0]  f_tag,

    output logic         busy
);

    // The frame below gives the lanes a fixed 16-cycle schedule for two lanes only
    if (LANES != 2) begin : lanes_unsupported
        $error("factor_unit: only LANES = 2 is supported");
    end

    // Off-diagonal entries use the bundle order (1,0) (2,0) (3,0) (2,1) (3,1) (3,2).
    // A TH is accepted at phase 15 and its column steps start 15 cycles apart, so in
    // every frame the four TH in flight sit at fixed phases and the schedule is static.

    // ------------------------------------------------------------------------
    // Admission and frame
    // ------------------------------------------------------------------------

    logic [3:0] phase;
    logic [3:0] frame_valid;
    logic       idle;
    logic       capture;
    logic       admit;

    // The input registers load in every admission slot, valid or not, so that their
    // enables come from the frame registers alone and not through g_valid.
    assign idle        = frame_valid == 4'b0000;
    assign capture     = phase == 4'd15 || idle;
    assign g_ready     = !rst && credit_ok && capture;
    assign admit       = g_valid && g_ready;
    assign credit_take = admit;
    assign busy        = !idle;

    // An idle loop takes a TH at once and restarts the frame from it
    always_ff @(posedge clk) begin
        if (rst) begin
            phase       <= 4'd0;
            frame_valid <= 4'b0000;
            f_valid     <= 1'b0;
        end else begin
            phase <= admit ? 4'd0 : phase + 4'd1;
            if (admit || phase == 4'd15)
                frame_valid <= {frame_valid[2:0], admit};
            f_valid <= phase == 4'd6 && frame_valid[3];
        end
    end

    // ------------------------------------------------------------------------
    // Input bundle
    // ------------------------------------------------------------------------

    logic [17:0] input_diag [3];
    logic [17:0] input_re [6];
    logic [17:0] input_im [6];
    logic [4:0]  input_shift;
    logic [10:0] input_tag;

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int i = 0; i < 3; i++) begin
                input_diag[i] <= g_diag[18*(i+1) +: 18];
            end
            for (int i = 0; i < 6; i++) begin
                input_re[i] <= g_off_re[18*i +: 18];
                input_im[i] <= g_off_im[18*i +: 18];
            end
            input_shift <= g_shift;
            input_tag   <= g_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Pivot recursion
    // ------------------------------------------------------------------------

    logic [17:0] pivot;
    logic [17:0] update_result;
    logic [10:0] recip_mantissa;
    logic [4:0]  recip_exponent;

    // Updated pivots return at phases 12, 13 and 14, and a new TH brings its own at 15
    always_ff @(posedge clk) begin
        if (capture)
            pivot <= g_diag[17:0];
        else
            pivot <= update_result;
    end

    pivot_reciprocal u_reciprocal (
        .clk      (clk),
        .pivot    (pivot),
        .mantissa (recip_mantissa),
        .exponent (recip_exponent)
    );

    // Reciprocals of steps 0 and 1, kept for the later users of the frame
    logic [10:0] hold_mantissa [2];
    logic [4:0]  hold_exponent [2];

    always_ff @(posedge clk) begin
        if (phase == 4'd9) begin
            hold_mantissa[0] <= recip_mantissa;
            hold_exponent[0] <= recip_exponent;
        end
        if (phase == 4'd8) begin
            hold_mantissa[1] <= recip_mantissa;
            hold_exponent[1] <= recip_exponent;
        end
    end

    // ------------------------------------------------------------------------
    // Squared magnitudes of the next column
    // ------------------------------------------------------------------------

    logic [17:0] square_re;
    logic [17:0] square_im;
    logic [17:0] square_mantissa;
    logic [4:0]  square_shift;
    logic [17:0] updated_re;
    logic [17:0] updated_im;

    always_comb begin
        case (phase)
            4'd3: begin
                square_re = input_re[0];
                square_im = input_im[0];
            end
            4'd4: begin
                square_re = input_re[1];
                square_im = input_im[1];
            end
            4'd5: begin
                square_re = input_re[2];
                square_im = input_im[2];
            end
            default: begin
                square_re = updated_re;
                square_im = updated_im;
            end
        endcase
    end

    square_normalize u_square (
        .clk      (clk),
        .entry_re (square_re),
        .entry_im (square_im),
        .mantissa (square_mantissa),
        .shift    (square_shift)
    );

    // Squares of steps 1 and 2 wait here for their diagonal update
    logic [17:0] hold_square;
    logic [4:0]  hold_shift;

    always_ff @(posedge clk) begin
        if (phase == 4'd6 || phase == 4'd7 || phase == 4'd8) begin
            hold_square <= square_mantissa;
            hold_shift  <= square_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Diagonal updates
    // ------------------------------------------------------------------------

    logic [17:0] update_square;
    logic [4:0]  update_shift;
    logic [10:0] update_mantissa;
    logic [4:0]  update_exponent;
    logic [5:0]  update_amount;
    logic [17:0] update_diagonal;

    // Issue: 7 (3,3) step 2, 8 (2,2) step 1, 9 (1,1) step 0, 10 (2,2) step 0, 11 (3,3) step 0, 12 (3,3) step 1
    always_comb begin
        if (phase == 4'd9 || phase == 4'd10 || phase == 4'd11) begin
            update_square = square_mantissa;
            update_shift  = square_shift;
        end else begin
            update_square = hold_square;
            update_shift  = hold_shift;
        end
        case (phase)
            4'd10, 4'd11: begin
                update_mantissa = hold_mantissa[0];
                update_exponent = hold_exponent[0];
            end
            4'd12: begin
                update_mantissa = hold_mantissa[1];
                update_exponent = hold_exponent[1];
            end
            default: begin
                update_mantissa = recip_mantissa;
                update_exponent = recip_exponent;
            end
        endcase
    end

    assign update_amount = 6'd19 + 6'(update_exponent) - 6'(update_shift);

    logic [17:0] diagonal_after0 [2];
    logic [17:0] diagonal_after1;

    // The diagonal enters four cycles after issue
    always_comb begin
        case (phase)
            4'd13:   update_diagonal = input_diag[0];
            4'd14:   update_diagonal = input_diag[1];
            4'd15:   update_diagonal = input_diag[2];
            4'd12:   update_diagonal = diagonal_after0[0];
            4'd0:    update_diagonal = diagonal_after0[1];
            default: update_diagonal = diagonal_after1;
        endcase
    end

    pivot_update u_update (
        .clk      (clk),
        .square   (update_square),
        .mantissa (update_mantissa),
        .amount   (update_amount),
        .diagonal (update_diagonal),
        .result   (update_result)
    );

    always_ff @(posedge clk) begin
        if (phase == 4'd15)
            diagonal_after0[0] <= update_result;
        if (phase == 4'd0)
            diagonal_after0[1] <= update_result;
        if (phase == 4'd1)
            diagonal_after1 <= update_result;
    end

    // ------------------------------------------------------------------------
    // Column scaling, lane 1
    // ------------------------------------------------------------------------

    logic [17:0] scale_re;
    logic [17:0] scale_im;
    logic [10:0] scale_mantissa;
    logic [4:0]  scale_exponent;
    logic [15:0] scaled_re;
    logic [15:0] scaled_im;
    logic [17:0] column1_re [2];
    logic [17:0] column1_im [2];
    logic [17:0] column2_re;
    logic [17:0] column2_im;

    // Issue: 7 (3,2), 8 (3,1), 9 (2,0), 10 (3,0), 11 (2,1), 12 (1,0)
    always_comb begin
        case (phase)
            4'd9: begin
                scale_re = input_re[1];
                scale_im = input_im[1];
            end
            4'd10: begin
                scale_re = input_re[2];
                scale_im = input_im[2];
            end
            4'd12: begin
                scale_re = input_re[0];
                scale_im = input_im[0];
            end
            4'd8: begin
                scale_re = column1_re[1];
                scale_im = column1_im[1];
            end
            4'd11: begin
                scale_re = column1_re[0];
                scale_im = column1_im[0];
            end
            default: begin
                scale_re = column2_re;
                scale_im = column2_im;
            end
        endcase
        case (phase)
            4'd10, 4'd12: begin
                scale_mantissa = hold_mantissa[0];
                scale_exponent = hold_exponent[0];
            end
            4'd11: begin
                scale_mantissa = hold_mantissa[1];
                scale_exponent = hold_exponent[1];
            end
            default: begin
                scale_mantissa = recip_mantissa;
                scale_exponent = recip_exponent;
            end
        endcase
    end

    column_scale u_scale (
        .clk       (clk),
        .entry_re  (scale_re),
        .entry_im  (scale_im),
        .mantissa  (scale_mantissa),
        .exponent  (scale_exponent),
        .scaled_re (scaled_re),
        .scaled_im (scaled_im)
    );

    // ------------------------------------------------------------------------
    // Trailing updates, lane 0
    // ------------------------------------------------------------------------

    logic [31:0] bank0_l30;
    logic [15:0] trail_scaled_re;
    logic [15:0] trail_scaled_im;
    logic [17:0] trail_column_re;
    logic [17:0] trail_column_im;
    logic [17:0] trail_entry_re;
    logic [17:0] trail_entry_im;
    logic [17:0] trail_after0_re;
    logic [17:0] trail_after0_im;

    // Issue: 12 (3,2) step 1, 13 (2,1) step 0, 14 (3,1) step 0, 15 (3,2) step 0
    always_comb begin
        trail_scaled_re = scaled_re;
        trail_scaled_im = scaled_im;
        case (phase)
            4'd13: begin
                trail_column_re = input_re[0];
                trail_column_im = input_im[0];
                trail_entry_re  = input_re[3];
                trail_entry_im  = input_im[3];
            end
            4'd14: begin
                trail_column_re = input_re[0];
                trail_column_im = input_im[0];
                trail_entry_re  = input_re[4];
                trail_entry_im  = input_im[4];
            end
            4'd15: begin
                trail_scaled_re = bank0_l30[15:0];
                trail_scaled_im = bank0_l30[31:16];
                trail_column_re = input_re[1];
                trail_column_im = input_im[1];
                trail_entry_re  = input_re[5];
                trail_entry_im  = input_im[5];
            end
            default: begin
                trail_column_re = column1_re[0];
                trail_column_im = column1_im[0];
                trail_entry_re  = trail_after0_re;
                trail_entry_im  = trail_after0_im;
            end
        endcase
    end

    trailing_update u_trail (
        .clk        (clk),
        .scaled_re  (trail_scaled_re),
        .scaled_im  (trail_scaled_im),
        .column_re  (trail_column_re),
        .column_im  (trail_column_im),
        .entry_re   (trail_entry_re),
        .entry_im   (trail_entry_im),
        .updated_re (updated_re),
        .updated_im (updated_im)
    );

    // Entries of steps 1 and 2 as the updates leave the lane
    always_ff @(posedge clk) begin
        if (phase == 4'd1) begin
            column1_re[0] <= updated_re;
            column1_im[0] <= updated_im;
        end
        if (phase == 4'd2) begin
            column1_re[1] <= updated_re;
            column1_im[1] <= updated_im;
        end
        if (phase == 4'd3) begin
            trail_after0_re <= updated_re;
            trail_after0_im <= updated_im;
        end
        if (phase == 4'd0) begin
            column2_re <= updated_re;
            column2_im <= updated_im;
        end
    end

    // ------------------------------------------------------------------------
    // Result staging, one bank per frame of age
    // ------------------------------------------------------------------------

    logic [15:0] recip_word;
    logic [4:0]  recip_shift;

    logic [15:0] bank0_r0;
    logic [31:0] bank0_l20;

    logic [10:0] bank1_tag;
    logic [4:0]  bank1_shift;
    logic [15:0] bank1_r [2];
    logic [31:0] bank1_l10;
    logic [31:0] bank1_l20;
    logic [31:0] bank1_l30;
    logic [31:0] bank1_l31;

    logic [10:0] bank2_tag;
    logic [4:0]  bank2_shift;
    logic [15:0] bank2_r [3];
    logic [31:0] bank2_l10;
    logic [31:0] bank2_l20;
    logic [31:0] bank2_l30;
    logic [31:0] bank2_l21;
    logic [31:0] bank2_l31;
    logic [31:0] bank2_l32;

    logic [10:0] bank3_tag;
    logic [4:0]  bank3_shift;
    logic [15:0] bank3_r [4];
    logic [31:0] bank3_l [6];

    // The stored exponent adds the normalization shift of the TH
    always_comb begin
        case (phase)
            4'd9:    recip_shift = input_shift;
            4'd8:    recip_shift = bank1_shift;
            4'd7:    recip_shift = bank2_shift;
            default: recip_shift = bank3_shift;
        endcase
    end

    assign recip_word = {recip_exponent + recip_shift, recip_mantissa};

    // Frame 0
    always_ff @(posedge clk) begin
        if (phase == 4'd9)
            bank0_r0 <= recip_word;
        if (phase == 4'd13)
            bank0_l20 <= {scaled_im, scaled_re};
        if (phase == 4'd14)
            bank0_l30 <= {scaled_im, scaled_re};
    end

    // Frame 1
    always_ff @(posedge clk) begin
        if (phase == 4'd15) begin
            bank1_tag   <= input_tag;
            bank1_shift <= input_shift;
            bank1_r[0]  <= bank0_r0;
            bank1_l20   <= bank0_l20;
            bank1_l30   <= bank0_l30;
        end
        if (phase == 4'd0)
            bank1_l10 <= {scaled_im, scaled_re};
        if (phase == 4'd8)
            bank1_r[1] <= recip_word;
        if (phase == 4'd12)
            bank1_l31 <= {scaled_im, scaled_re};
    end

    // Frame 2
    always_ff @(posedge clk) begin
        if (phase == 4'd15) begin
            bank2_tag   <= bank1_tag;
            bank2_shift <= bank1_shift;
            bank2_r[0]  <= bank1_r[0];
            bank2_r[1]  <= bank1_r[1];
            bank2_l10   <= bank1_l10;
            bank2_l20   <= bank1_l20;
            bank2_l30   <= bank1_l30;
            bank2_l31   <= bank1_l31;
            bank2_l21   <= {scaled_im, scaled_re};
        end
        if (phase == 4'd7)
            bank2_r[2] <= recip_word;
        if (phase == 4'd11)
            bank2_l32 <= {scaled_im, scaled_re};
    end

    // Frame 3
    always_ff @(posedge clk) begin
        if (phase == 4'd15) begin
            bank3_tag   <= bank2_tag;
            bank3_shift <= bank2_shift;
            bank3_r[0]  <= bank2_r[0];
            bank3_r[1]  <= bank2_r[1];
            bank3_r[2]  <= bank2_r[2];
            bank3_l[0]  <= bank2_l10;
            bank3_l[1]  <= bank2_l20;
            bank3_l[2]  <= bank2_l30;
            bank3_l[3]  <= bank2_l21;
            bank3_l[4]  <= bank2_l31;
            bank3_l[5]  <= bank2_l32;
        end
        if (phase == 4'd6)
            bank3_r[3] <= recip_word;
    end

    // ------------------------------------------------------------------------
    // Output bundle
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 6; i++) begin : l_out
        assign f_l_re[16*i +: 16] = bank3_l[i][15:0];
        assign f_l_im[16*i +: 16] = bank3_l[i][31:16];
    end

    for (genvar k = 0; k < 4; k++) begin : r_out
        assign f_r[16*k +: 16] = bank3_r[k];
    end

    assign f_tag = bank3_tag;

endmodule
