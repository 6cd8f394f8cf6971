// ----------------------------------------------------------------------------
// sinr_unit.sv
// Per-layer log2(1 + SINR) from the LDL factors
// ----------------------------------------------------------------------------

module sinr_unit (
    input  logic         clk,
    input  logic         rst,
    input  logic [191:0] cfg_hyp,
    input  logic [23:0]  cfg_sigma2,
    input  logic         s_valid,
    output logic         s_ready,
    input  logic [95:0]  s_l_re,
    input  logic [95:0]  s_l_im,
    input  logic [63:0]  s_r,
    input  logic [10:0]  s_tag,
    output logic         t_valid,
    input  logic         t_ready,
    output logic [55:0]  t_val,
    output logic [10:0]  t_tag
);

    // A TH starts at phase 0 of a 16-cycle frame and every resource below is
    // selected by the phase alone (offset o = cycles since its start). The
    // factors are read straight from the input bundle, which the factor store
    // holds until it is accepted at o = 12. Accepting that early lets the
    // next bundle arrive before the next frame starts.

    localparam int DEPTH = 3;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [5:0] bit_length(input logic [35:0] value);
        bit_length = '0;
        for (int n = 0; n < 36; n++) begin
            if (value[n]) begin
                bit_length = 6'(n + 1);
            end
        end
    endfunction

    // Bits of value below position shift - 1, the sticky part of a rounding
    function automatic logic sticky_below(input logic [35:0] value, input logic [5:0] shift);
        sticky_below = 1'b0;
        for (int n = 0; n < 34; n++) begin
            if (6'(n + 2) <= shift && value[n]) begin
                sticky_below = 1'b1;
            end
        end
    endfunction

    function automatic logic signed [17:0] widen(input logic [15:0] value);
        widen = {{2{value[15]}}, value};
    endfunction

    function automatic logic signed [6:0] larger(input logic signed [6:0] a, input logic live_a,
                                                 input logic signed [6:0] b, input logic live_b);
        larger = (live_b && (!live_a || b > a)) ? b : a;
    endfunction

    // ------------------------------------------------------------------------
    // Frame control and output reservation
    // ------------------------------------------------------------------------

    logic [3:0] phase;
    logic [2:0] live;
    logic [1:0] slot_entry [3];
    logic [1:0] write_entry;
    logic [1:0] read_entry;
    logic [1:0] used;
    logic       begin_th;
    logic       pop;

    logic [10:0] entry_tag    [DEPTH];
    logic [3:0]  entry_active [DEPTH];
    logic [13:0] entry_t      [DEPTH][4];
    logic        entry_done   [DEPTH];

    assign s_ready  = live[0] && (phase == 4'd12);
    assign begin_th = (phase == 4'd15) && s_valid && (used < 2'(DEPTH));
    assign t_valid  = entry_done[read_entry];
    assign pop      = t_valid && t_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase       <= '0;
            live        <= '0;
            write_entry <= '0;
            read_entry  <= '0;
            used        <= '0;
        end else begin
            phase <= phase + 4'd1;
            if (phase == 4'd15) begin
                live          <= {live[1:0], begin_th};
                slot_entry[2] <= slot_entry[1];
                slot_entry[1] <= slot_entry[0];
                slot_entry[0] <= write_entry;
            end
            if (begin_th) begin
                write_entry <= (write_entry == 2'(DEPTH - 1)) ? 2'd0 : write_entry + 2'd1;
            end
            if (pop) begin
                read_entry <= (read_entry == 2'(DEPTH - 1)) ? 2'd0 : read_entry + 2'd1;
            end
            used <= used + 2'(begin_th) - 2'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Codeword block mask
    // ------------------------------------------------------------------------

    logic [15:0] hyp_word;
    logic [2:0]  rank;
    logic [2:0]  cw2_layers;
    logic [5:0]  keep_next;
    logic [3:0]  active;
    logic [5:0]  keep;

    always_comb begin
        hyp_word = '0;
        for (int h = 0; h < 12; h++) begin
            if (s_tag[4:1] == 4'(h)) begin
                hyp_word = cfg_hyp[16*h +: 16];
            end
        end
        rank       = {1'b0, hyp_word[1:0]} + 3'd1;
        cw2_layers = rank - ({1'b0, hyp_word[3:2]} + 3'd1);
        // pairs (1,0) (2,0) (3,0) (2,1) (3,1) (3,2) as (row, column)
        keep_next[0] = (3'd1 < rank) && ((3'd1 < cw2_layers) || (3'd0 >= cw2_layers));
        keep_next[1] = (3'd2 < rank) && ((3'd2 < cw2_layers) || (3'd0 >= cw2_layers));
        keep_next[2] = (3'd3 < rank) && ((3'd3 < cw2_layers) || (3'd0 >= cw2_layers));
        keep_next[3] = (3'd2 < rank) && ((3'd2 < cw2_layers) || (3'd1 >= cw2_layers));
        keep_next[4] = (3'd3 < rank) && ((3'd3 < cw2_layers) || (3'd1 >= cw2_layers));
        keep_next[5] = (3'd3 < rank) && ((3'd3 < cw2_layers) || (3'd2 >= cw2_layers));
        for (int k = 0; k < 4; k++) begin
            active[k] = 3'(k) < rank;
        end
    end

    // The tag is stable from the cycle before the frame starts
    always_ff @(posedge clk) begin
        keep <= keep_next;
    end

    logic signed [17:0] l_re [6];
    logic signed [17:0] l_im [6];

    always_comb begin
        for (int p = 0; p < 6; p++) begin
            l_re[p] = keep[p] ? widen(s_l_re[16*p +: 16]) : 18'sd0;
            l_im[p] = keep[p] ? widen(s_l_im[16*p +: 16]) : 18'sd0;
        end
    end

    // ------------------------------------------------------------------------
    // Pivot reciprocals
    // ------------------------------------------------------------------------

    // Captured at acceptance and used up to o = 28; the row 3 copy serves the
    // last term at o = 29, after the next TH has been accepted.

    logic [4:0]  r_exp  [4];
    logic [10:0] r_mant [4];
    logic [4:0]  last_exp;
    logic [10:0] last_mant;

    always_ff @(posedge clk) begin
        if (s_ready) begin
            for (int k = 0; k < 4; k++) begin
                r_exp[k]  <= s_r[16*k+11 +: 5];
                r_mant[k] <= s_r[16*k +: 11];
            end
        end
        if (phase == 4'd12) begin
            last_exp  <= r_exp[3];
            last_mant <= r_mant[3];
        end
    end

    // ------------------------------------------------------------------------
    // Block inverse and squares: one multiplier per component
    // ------------------------------------------------------------------------

    // Issue phases (real part on mul0, imaginary part on mul1):
    //   0-1 L21*L10, 2-3 L32*L21, 4-5 L31*L10, 6-7 -L32*X20
    //   mul0 squares 8-9 X10, 10-11 X20, 12-13 X30
    //   mul1 squares 9-10 X21, 11-12 X32, 13-14 X31
    // X20 and X30 share one register: X30 is written after the last use of X20.

    logic signed [17:0] xa_re;
    logic signed [17:0] xa_im;
    logic signed [17:0] xb_re;
    logic signed [17:0] xb_im;

    logic signed [17:0] mul0_a;
    logic signed [17:0] mul0_b;
    logic signed [17:0] mul1_a;
    logic signed [17:0] mul1_b;

    always_ff @(posedge clk) begin
        case (phase)
            4'd0: begin
                mul0_a <= l_re[3];
                mul0_b <= l_re[0];
                mul1_a <= l_re[3];
                mul1_b <= l_im[0];
            end
            4'd1: begin
                mul0_a <= l_im[3];
                mul0_b <= l_im[0];
                mul1_a <= l_im[3];
                mul1_b <= l_re[0];
            end
            4'd2: begin
                mul0_a <= l_re[5];
                mul0_b <= l_re[3];
                mul1_a <= l_re[5];
                mul1_b <= l_im[3];
            end
            4'd3: begin
                mul0_a <= l_im[5];
                mul0_b <= l_im[3];
                mul1_a <= l_im[5];
                mul1_b <= l_re[3];
            end
            4'd4: begin
                mul0_a <= l_re[4];
                mul0_b <= l_re[0];
                mul1_a <= l_re[4];
                mul1_b <= l_im[0];
            end
            4'd5: begin
                mul0_a <= l_im[4];
                mul0_b <= l_im[0];
                mul1_a <= l_im[4];
                mul1_b <= l_re[0];
            end
            4'd6: begin
                mul0_a <= l_re[5];
                mul0_b <= xa_re;
                mul1_a <= l_re[5];
                mul1_b <= xa_im;
            end
            4'd7: begin
                mul0_a <= l_im[5];
                mul0_b <= xa_im;
                mul1_a <= l_im[5];
                mul1_b <= xa_re;
            end
            4'd8: begin
                mul0_a <= l_re[0];
                mul0_b <= l_re[0];
                mul1_a <= 'x;
                mul1_b <= 'x;
            end
            4'd9: begin
                mul0_a <= l_im[0];
                mul0_b <= l_im[0];
                mul1_a <= l_re[3];
                mul1_b <= l_re[3];
            end
            4'd10: begin
                mul0_a <= xa_re;
                mul0_b <= xa_re;
                mul1_a <= l_im[3];
                mul1_b <= l_im[3];
            end
            4'd11: begin
                mul0_a <= xa_im;
                mul0_b <= xa_im;
                mul1_a <= l_re[5];
                mul1_b <= l_re[5];
            end
            4'd12: begin
                mul0_a <= xa_re;
                mul0_b <= xa_re;
                mul1_a <= l_im[5];
                mul1_b <= l_im[5];
            end
            4'd13: begin
                mul0_a <= xa_im;
                mul0_b <= xa_im;
                mul1_a <= xb_re;
                mul1_b <= xb_re;
            end
            4'd14: begin
                mul0_a <= 'x;
                mul0_b <= 'x;
                mul1_a <= xb_im;
                mul1_b <= xb_im;
            end
            default: begin
                mul0_a <= 'x;
                mul0_b <= 'x;
                mul1_a <= 'x;
                mul1_b <= 'x;
            end
        endcase
    end

    logic [35:0] product0;
    logic [35:0] product1;

    mult18 #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1'b1)) u_mul0 (
        .clk     (clk),
        .a       (mul0_a),
        .b       (mul0_b),
        .product (product0)
    );

    mult18 #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1'b1)) u_mul1 (
        .clk     (clk),
        .a       (mul1_a),
        .b       (mul1_b),
        .product (product1)
    );

    // Accumulation three cycles after issue
    // A first product starts from -(base << 11), so the base is inverted and
    // the carry-in adds the one. Squares start from a zero base.

    logic signed [15:0] base_re;
    logic signed [15:0] base_im;
    logic               first0;
    logic               first1;
    logic               negate0;
    logic               negate1;
    logic signed [36:0] acc0;
    logic signed [36:0] acc1;

    always_ff @(posedge clk) begin
        case (phase)
            4'd2: begin
                base_re <= l_re[1][15:0];
                base_im <= l_im[1][15:0];
            end
            4'd4: begin
                base_re <= l_re[4][15:0];
                base_im <= l_im[4][15:0];
            end
            4'd6: begin
                base_re <= l_re[2][15:0];
                base_im <= l_im[2][15:0];
            end
            default: begin
                base_re <= '0;
                base_im <= '0;
            end
        endcase
    end

    // Decoded a cycle early, so the phase counter stays off the adder carry
    always_ff @(posedge clk) begin
        first0  <= (phase == 4'd2) || (phase == 4'd4) || (phase == 4'd6)
                || (phase == 4'd10) || (phase == 4'd12) || (phase == 4'd14);
        first1  <= (phase == 4'd2) || (phase == 4'd4) || (phase == 4'd6)
                || (phase == 4'd11) || (phase == 4'd13) || (phase == 4'd15);
        negate0 <= (phase == 4'd3) || (phase == 4'd5) || (phase == 4'd7) || (phase == 4'd8);
        negate1 <= (phase == 4'd8) || (phase == 4'd9);
    end

    always_ff @(posedge clk) begin
        logic [36:0] start0;
        logic [36:0] start1;
        logic [36:0] term0;
        logic [36:0] term1;
        logic [37:0] sum0;
        logic [37:0] sum1;
        start0 = first0 ? ~(37'(base_re) <<< 11) : acc0;
        start1 = first1 ? ~(37'(base_im) <<< 11) : acc1;
        term0  = 37'($signed(product0)) ^ {37{negate0}};
        term1  = 37'($signed(product1)) ^ {37{negate1}};
        sum0   = {start0, 1'b1} + {term0, negate0 | first0};
        sum1   = {start1, 1'b1} + {term1, negate1 | first1};
        acc0   <= sum0[37:1];
        acc1   <= sum1[37:1];
    end

    // Inverse entries: round at bit 11 and saturate, at o = 5, 7 and 11

    function automatic logic signed [17:0] inverse_entry(input logic signed [36:0] value);
        logic [25:0] quotient;
        logic        up;
        quotient = value[36:11];
        up       = value[10] & (value[11] | (value[9:0] != '0));
        if (!quotient[25] && (quotient[24:17] != '0 || (quotient[16:0] == '1 && up))) begin
            inverse_entry = 18'sd131071;
        end else if (quotient[25] && quotient[24:17] != '1) begin
            inverse_entry = -18'sd131072;
        end else begin
            inverse_entry = quotient[17:0] + 18'(up);
        end
    endfunction

    always_ff @(posedge clk) begin
        if (phase == 4'd5 || phase == 4'd11) begin
            xa_re <= inverse_entry(acc0);
            xa_im <= inverse_entry(acc1);
        end
        if (phase == 4'd7) begin
            xb_re <= inverse_entry(acc0);
            xb_im <= inverse_entry(acc1);
        end
    end

    // ------------------------------------------------------------------------
    // Squares to 18-bit floating form
    // ------------------------------------------------------------------------

    // A square is complete in its accumulator at issue + 5: mul0 at phases
    // 13, 15, 1 and mul1 at 14, 0, 2. Written at phases 15 X10, 0 X21,
    // 1 X20, 2 X32, 3 X30, 4 X31.

    logic        square_pick1;
    logic [35:0] square_value;
    logic [4:0]  square_shift;
    logic [17:0] square_quotient;
    logic        square_up;
    logic [4:0]  square_exp;
    logic [17:0] square_m [6];
    logic [4:0]  square_x [6];

    always_ff @(posedge clk) begin
        logic [35:0] value;
        logic [5:0]  length;
        square_pick1 <= (phase == 4'd13) || (phase == 4'd15) || (phase == 4'd1);
        value = square_pick1 ? acc1[35:0] : acc0[35:0];
        length = bit_length(value);
        square_value <= value;
        square_shift <= (length > 6'd18) ? 5'(length - 6'd18) : 5'd0;
    end

    always_ff @(posedge clk) begin
        logic [36:0] spread;
        spread = {square_value, 1'b0} >> square_shift;
        square_quotient <= spread[18:1];
        square_up       <= spread[0] & (spread[1] | sticky_below(square_value, 6'(square_shift)));
        square_exp      <= square_shift;
    end

    always_ff @(posedge clk) begin
        logic [18:0] rounded;
        logic [17:0] mant;
        logic [4:0]  exponent;
        rounded  = {1'b0, square_quotient} + 19'(square_up);
        mant     = rounded[18] ? 18'h20000 : rounded[17:0];
        exponent = square_exp + 5'(rounded[18]);
        case (phase)
            4'd15: begin
                square_m[0] <= mant;
                square_x[0] <= exponent;
            end
            4'd0: begin
                square_m[3] <= mant;
                square_x[3] <= exponent;
            end
            4'd1: begin
                square_m[1] <= mant;
                square_x[1] <= exponent;
            end
            4'd2: begin
                square_m[5] <= mant;
                square_x[5] <= exponent;
            end
            4'd3: begin
                square_m[2] <= mant;
                square_x[2] <= exponent;
            end
            4'd4: begin
                square_m[4] <= mant;
                square_x[4] <= exponent;
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Largest term exponent of each layer
    // ------------------------------------------------------------------------

    // Term (j, k) is |Linv_jk|^2 r_j with exponent square_x - r_exp less a
    // constant 32. Diagonal terms square 2^22, i.e. 2^17 * 2^5.
    // Computed at phases 1 (layer 3), 4 (layer 0), 8 (layer 1), 11 (layer 2).

    localparam int PAIR_ROW [6] = '{1, 2, 3, 2, 3, 3};

    logic signed [6:0] pair_power [6];
    logic              pair_live  [6];
    logic signed [6:0] diag_power [4];
    logic              diag_live  [4];
    logic signed [6:0] top_power  [4];

    always_comb begin
        for (int p = 0; p < 6; p++) begin
            pair_power[p] = $signed({2'b00, square_x[p]}) - $signed({2'b00, r_exp[PAIR_ROW[p]]});
            pair_live[p]  = (square_m[p] != '0) && (r_mant[PAIR_ROW[p]] != '0);
        end
        for (int k = 0; k < 4; k++) begin
            diag_power[k] = 7'sd5 - $signed({2'b00, r_exp[k]});
            diag_live[k]  = r_mant[k] != '0;
        end
    end

    always_ff @(posedge clk) begin
        case (phase)
            4'd1: top_power[3] <= diag_power[3];
            4'd4: top_power[0] <= larger(larger(diag_power[0], diag_live[0], pair_power[0], pair_live[0]),
                                         diag_live[0] | pair_live[0],
                                         larger(pair_power[1], pair_live[1], pair_power[2], pair_live[2]),
                                         pair_live[1] | pair_live[2]);
            4'd8: top_power[1] <= larger(larger(diag_power[1], diag_live[1], pair_power[3], pair_live[3]),
                                         diag_live[1] | pair_live[3],
                                         pair_power[4], pair_live[4]);
            4'd11: top_power[2] <= larger(diag_power[2], diag_live[2], pair_power[5], pair_live[5]);
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Term products on the shared unsigned multiplier
    // ------------------------------------------------------------------------

    // Term issue phases: 2 (3,3), 5 (0,0), 6 (1,0), 7 (2,0), 8 (3,0),
    // 9 (1,1), 10 (2,1), 11 (3,1), 12 (2,2), 13 (3,2). Diagonal terms bypass
    // the multiplier. Noise products take phases 9, 15, 2 and 4.

    logic        term_issue;
    logic        term_diag;
    logic [2:0]  term_pair;
    logic [1:0]  term_row;
    logic [1:0]  term_layer;
    logic        term_last;

    always_ff @(posedge clk) begin
        term_last  <= phase == 4'd12;
        term_issue <= 1'b1;
        term_diag  <= 1'b0;
        term_pair  <= '0;
        term_row   <= '0;
        term_layer <= '0;
        case (phase + 4'd1)
            4'd2: begin
                term_diag <= 1'b1;
                term_row <= 2'd3;
                term_layer <= 2'd3;
            end
            4'd5: begin
                term_diag <= 1'b1;
                term_row <= 2'd0;
                term_layer <= 2'd0;
            end
            4'd6: begin
                term_pair <= 3'd0;
                term_row <= 2'd1;
                term_layer <= 2'd0;
            end
            4'd7: begin
                term_pair <= 3'd1;
                term_row <= 2'd2;
                term_layer <= 2'd0;
            end
            4'd8: begin
                term_pair <= 3'd2;
                term_row <= 2'd3;
                term_layer <= 2'd0;
            end
            4'd9: begin
                term_diag <= 1'b1;
                term_row <= 2'd1;
                term_layer <= 2'd1;
            end
            4'd10: begin
                term_pair <= 3'd3;
                term_row <= 2'd2;
                term_layer <= 2'd1;
            end
            4'd11: begin
                term_pair <= 3'd4;
                term_row <= 2'd3;
                term_layer <= 2'd1;
            end
            4'd12: begin
                term_diag <= 1'b1;
                term_row <= 2'd2;
                term_layer <= 2'd2;
            end
            4'd13: begin
                term_pair <= 3'd5;
                term_row <= 2'd3;
                term_layer <= 2'd2;
            end
            default: begin
                term_issue <= 1'b0;
            end
        endcase
    end

    logic [17:0] unsigned_a;
    logic [17:0] unsigned_b;
    logic [35:0] unsigned_product;
    logic [17:0] sum_mant;
    logic [4:0]  sum_exp;
    logic        sum_zero;
    logic [10:0] diag_mant;
    logic [17:0] sigma_mant;
    logic [4:0]  sigma_exp;
    logic        sigma_zero;
    logic [4:0]  term_shift [3];
    logic        term_live  [3];
    logic        term_bypass [3];

    always_ff @(posedge clk) begin
        logic [4:0]        exponent;
        logic [10:0]       mant;
        logic signed [7:0] distance;
        logic              live_now;
        if (term_last) begin
            exponent = last_exp;
            mant     = last_mant;
        end else begin
            exponent = r_exp[term_row];
            mant     = r_mant[term_row];
        end
        if (term_diag) begin
            distance = 8'(top_power[term_layer]) - (8'sd5 - $signed({3'b000, exponent}));
            live_now = mant != '0;
        end else begin
            distance = 8'(top_power[term_layer]) - ($signed({3'b000, square_x[term_pair]})
                                                   - $signed({3'b000, exponent}));
            live_now = (square_m[term_pair] != '0) && (mant != '0);
        end

        if (term_issue && !term_diag) begin
            unsigned_a <= square_m[term_pair];
            unsigned_b <= 18'(mant);
        end else begin
            unsigned_a <= sum_mant;
            unsigned_b <= sigma_mant;
        end
        if (term_diag) begin
            diag_mant <= mant;
        end

        term_shift[0]  <= (distance > 8'sd31) ? 5'd31 : distance[4:0];
        term_live[0]   <= term_issue && live_now;
        term_bypass[0] <= term_diag;
        for (int s = 1; s < 3; s++) begin
            term_shift[s]  <= term_shift[s-1];
            term_live[s]   <= term_live[s-1];
            term_bypass[s] <= term_bypass[s-1];
        end
    end

    mult18 #(.A_WIDTH(18), .B_WIDTH(18), .SIGNED(1'b0)) u_unsigned_mul (
        .clk     (clk),
        .a       (unsigned_a),
        .b       (unsigned_b),
        .product (unsigned_product)
    );

    // ------------------------------------------------------------------------
    // Alignment to the layer's largest exponent and the running sum
    // ------------------------------------------------------------------------

    logic [28:0] aligned;
    logic        aligned_up;
    logic [30:0] total;

    always_ff @(posedge clk) begin
        logic [28:0] value;
        logic [29:0] spread;
        value  = term_bypass[2] ? 29'(diag_mant) << 17 : unsigned_product[28:0];
        value  = term_live[2] ? value : 29'd0;
        spread = {value, 1'b0} >> term_shift[2];
        aligned    <= spread[29:1];
        aligned_up <= spread[0] & (spread[1] | sticky_below(36'(value), 6'(term_shift[2])));
    end

    // A layer's first term lands at phases 6, 9, 13 and 0
    logic restart;

    always_ff @(posedge clk) begin
        logic [30:0] start;
        logic [31:0] sum;
        restart <= (phase == 4'd5) || (phase == 4'd8) || (phase == 4'd12) || (phase == 4'd15);
        start   = restart ? 31'd0 : total;
        sum     = {start, aligned_up} + {2'b00, aligned, aligned_up};
        total   <= sum[31:1];
    end

    // ------------------------------------------------------------------------
    // Sums and the noise variance to 18-bit floating form
    // ------------------------------------------------------------------------

    // Layer sums enter at phases 7 (layer 3), 13 (0), 0 (1), 2 (2) and leave
    // straight into the multiplier two cycles later. SIGMA2 is static during
    // a pass, so it takes the free slot at phase 4 and is refreshed every
    // frame; its floating form is held from phase 6.

    logic        float_sigma;
    logic [30:0] float_value;
    logic [3:0]  float_shift;
    logic        float_zero;
    logic [17:0] float_quotient;
    logic        float_up;
    logic [3:0]  float_exp;
    logic        float_empty;

    always_ff @(posedge clk) begin
        logic [30:0] value;
        logic [5:0]  length;
        float_sigma <= phase == 4'd3;
        value  = float_sigma ? 31'(cfg_sigma2) : total;
        length = bit_length(36'(value));
        float_value <= value;
        float_shift <= (length > 6'd18) ? 4'(length - 6'd18) : 4'd0;
        float_zero  <= length == '0;
    end

    always_ff @(posedge clk) begin
        logic [31:0] spread;
        spread = {float_value, 1'b0} >> float_shift;
        float_quotient <= spread[18:1];
        float_up       <= spread[0] & (spread[1] | sticky_below(36'(float_value), 6'(float_shift)));
        float_exp      <= float_shift;
        float_empty    <= float_zero;
    end

    always_comb begin
        logic [18:0] rounded;
        rounded  = {1'b0, float_quotient} + 19'(float_up);
        sum_mant = rounded[18] ? 18'h20000 : rounded[17:0];
        sum_exp  = 5'(float_exp) + 5'(rounded[18]);
        sum_zero = float_empty;
    end

    always_ff @(posedge clk) begin
        if (phase == 4'd6) begin
            sigma_mant <= sum_mant;
            sigma_exp  <= sum_exp;
            sigma_zero <= sum_zero;
        end
    end

    // ------------------------------------------------------------------------
    // Noise product, Mitchell logarithm and clamp
    // ------------------------------------------------------------------------

    // Noise issue phases 9 (layer 3), 15 (0), 2 (1), 4 (2); the exponent sum
    // is formed one cycle later, while the layer's largest exponent is held.

    logic [4:0]        noise_exp;
    logic              noise_zero [6];
    logic signed [8:0] noise_power [3];

    always_ff @(posedge clk) begin
        logic signed [6:0] top;
        case (phase)
            4'd10:   top = top_power[3];
            4'd0:    top = top_power[0];
            4'd3:    top = top_power[1];
            default: top = top_power[2];
        endcase
        noise_exp      <= sum_exp;
        noise_zero[0]  <= sum_zero | sigma_zero;
        noise_power[0] <= 9'(top) + 9'(noise_exp) + 9'(sigma_exp) - 9'sd33;
        for (int s = 1; s < 6; s++) begin
            noise_zero[s] <= noise_zero[s-1];
        end
        for (int s = 1; s < 3; s++) begin
            noise_power[s] <= noise_power[s-1];
        end
    end

    // log2 of the product rounded to 18 significant bits, ties to even: the
    // leading one is moved to bit 35 and only the ten bits below it, plus the
    // rounding carry, are kept.

    logic [35:0] log_value;
    logic [5:0]  log_length;
    logic [9:0]  log_fraction;
    logic        log_carry;
    logic signed [9:0] log_whole;
    logic signed [19:0] log_p;

    always_ff @(posedge clk) begin
        log_value  <= unsigned_product;
        log_length <= bit_length(unsigned_product);
    end

    always_ff @(posedge clk) begin
        logic [35:0] normal;
        logic        up;
        normal = log_value << (6'd36 - log_length);
        up     = normal[17] & (normal[18] | (normal[16:0] != '0));
        log_fraction <= normal[34:25];
        log_carry    <= up & (normal[24:18] == '1);
        log_whole    <= 10'(noise_power[2]) + 10'(log_length);
    end

    always_ff @(posedge clk) begin
        logic [10:0] fraction;
        fraction = {1'b0, log_fraction} + 11'(log_carry);
        log_p <= {log_whole + 10'(fraction[10]), fraction[9:0]};
    end

    logic [13:0] layer_t;

    always_ff @(posedge clk) begin
        logic signed [19:0] minus_log;
        minus_log = -log_p;
        if (noise_zero[5] || minus_log > 20'sd16383) begin
            layer_t <= 14'd16383;
        end else if (minus_log < 20'sd0) begin
            layer_t <= 14'd0;
        end else begin
            layer_t <= minus_log[13:0];
        end
    end

    // ------------------------------------------------------------------------
    // Output entries
    // ------------------------------------------------------------------------

    // Layer results are written at o = 32 (layer 3), 38 (0), 41 (1), 43 (2)

    always_ff @(posedge clk) begin
        if (s_ready) begin
            entry_tag[slot_entry[0]]    <= s_tag;
            entry_active[slot_entry[0]] <= active;
        end
        if (live[2] && phase == 4'd0) begin
            entry_t[slot_entry[2]][3] <= layer_t;
        end
        if (live[2] && phase == 4'd6) begin
            entry_t[slot_entry[2]][0] <= layer_t;
        end
        if (live[2] && phase == 4'd9) begin
            entry_t[slot_entry[2]][1] <= layer_t;
        end
        if (live[2] && phase == 4'd11) begin
            entry_t[slot_entry[2]][2] <= layer_t;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int e = 0; e < DEPTH; e++) begin
                entry_done[e] <= 1'b0;
            end
        end else begin
            if (s_ready) begin
                entry_done[slot_entry[0]] <= 1'b0;
            end
            if (live[2] && phase == 4'd11) begin
                entry_done[slot_entry[2]] <= 1'b1;
            end
            if (pop) begin
                entry_done[read_entry] <= 1'b0;
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            t_val[14*k +: 14] = entry_active[read_entry][k] ? entry_t[read_entry][k] : 14'd0;
        end
        t_tag = entry_tag[read_entry];
    end

endmodule
