// ----------------------------------------------------------------------------
// cqi_quantizer.sv
// Wideband and subband CQI search and report words
// ----------------------------------------------------------------------------

module cqi_quantizer (
    input  logic         clk,
    input  logic         rst,
    input  logic         pass_start,
    input  logic         drain_start,

    // Captured setup
    input  logic [8:0]   cfg_num_tones,
    input  logic [3:0]   cfg_num_hyp,
    input  logic [4:0]   cfg_sb_size,
    input  logic [239:0] cfg_thresh,
    input  logic [191:0] cfg_hyp,

    // Header fields
    input  logic [7:0]   pass_seq,
    input  logic [11:0]  drop_count,

    // Wideband sums from the mapper
    input  logic [767:0] wb_sum,

    // MI store read port
    output logic         store_rd,
    output logic [7:0]   store_addr,
    input  logic         store_grant,
    input  logic [63:0]  store_rdata,

    // Report words to the egress
    output logic         q_valid,
    input  logic         q_ready,
    output logic [31:0]  q_data,
    output logic         q_last,
    output logic         drain_done
);

    localparam int SUBBANDS = 19;
    localparam int STEPS    = 4;
    localparam int RECORDS  = 2;

    typedef struct packed {
        logic       wideband;
        logic       last;
        logic       two;
        logic [3:0] hyp;
        logic [4:0] sb;
    } item_t;

    typedef struct packed {
        logic [3:0]  hyp;
        logic        two;
        logic [2:0]  spatial;
        logic [3:0]  cqi2;
        logic [3:0]  cqi1;
        logic [75:0] diff;
    } record_t;

    // ------------------------------------------------------------------------
    // Subband count
    // ------------------------------------------------------------------------

    // NSB = ceil(NUM_TONES / SB_SIZE) by repeated addition after the capture.
    // It takes at most 20 cycles, and a drain request that comes earlier waits.
    logic       sizing;
    logic       size_ok;
    logic [9:0] size_acc;
    logic [4:0] num_sb;
    logic [8:0] last_tones;

    always_ff @(posedge clk) begin
        if (rst) begin
            sizing  <= 1'b0;
            size_ok <= 1'b0;
        end else if (pass_start) begin
            sizing  <= 1'b1;
            size_ok <= 1'b0;
        end else if (sizing & ((size_acc >= 10'(cfg_num_tones)) | (num_sb == 5'd31))) begin
            sizing  <= 1'b0;
            size_ok <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            size_acc <= '0;
            num_sb   <= '0;
        end else if (sizing) begin
            if ((size_acc >= 10'(cfg_num_tones)) | (num_sb == 5'd31)) begin
                last_tones <= 9'(10'(cfg_num_tones) + 10'(cfg_sb_size) - size_acc);
            end else begin
                size_acc <= size_acc + 10'(cfg_sb_size);
                num_sb   <= num_sb + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain control
    // ------------------------------------------------------------------------

    logic       running;
    logic       drain_pend;
    logic       begin_drain;
    logic       header_pend;
    logic [1:0] alloc;
    logic       pop;

    assign begin_drain = (drain_start | drain_pend) & size_ok & ~running;

    always_ff @(posedge clk) begin
        if (rst) begin
            running    <= 1'b0;
            drain_pend <= 1'b0;
        end else begin
            if (begin_drain) begin
                running <= 1'b1;
            end else if (drain_done) begin
                running <= 1'b0;
            end
            drain_pend <= (drain_start | drain_pend) & ~begin_drain;
        end
    end

    // ------------------------------------------------------------------------
    // Issue, one item a cycle
    // ------------------------------------------------------------------------

    // A hypothesis is issued as one wideband item and then one read per subband.
    // Issue stops at a hypothesis boundary unless a record slot is free, so the
    // search pipeline never stalls and no read data is lost under backpressure.
    logic       issuing;
    logic       waiting;
    logic       next_wb;
    logic [3:0] iss_hyp;
    logic [4:0] iss_sb;
    logic [7:0] iss_addr;
    logic [7:0] hyp_base;
    logic       fire;
    logic       hyp_end;
    logic       final_hyp;

    assign fire      = issuing & (next_wb | store_grant);
    assign hyp_end   = ~next_wb & (iss_sb == num_sb - 5'd1);
    assign final_hyp = (iss_hyp == cfg_num_hyp - 4'd1);

    assign store_rd   = issuing & ~next_wb;
    assign store_addr = iss_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            waiting <= 1'b0;
        end else if (begin_drain) begin
            issuing <= 1'b1;
            waiting <= 1'b0;
        end else if (fire & hyp_end) begin
            issuing <= ~final_hyp & (alloc < 2'd2);
            waiting <= ~final_hyp & (alloc == 2'd2);
        end else if (waiting & (alloc < 2'd2)) begin
            issuing <= 1'b1;
            waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (begin_drain) begin
            next_wb  <= 1'b1;
            iss_hyp  <= '0;
            iss_sb   <= '0;
            iss_addr <= '0;
            hyp_base <= '0;
        end else if (fire) begin
            if (next_wb) begin
                next_wb <= 1'b0;
            end else if (hyp_end) begin
                next_wb  <= 1'b1;
                iss_hyp  <= iss_hyp + 4'd1;
                iss_sb   <= '0;
                iss_addr <= hyp_base + 8'(SUBBANDS);
                hyp_base <= hyp_base + 8'(SUBBANDS);
            end else begin
                iss_sb   <= iss_sb + 5'd1;
                iss_addr <= iss_addr + 8'd1;
            end
        end
    end

    // Record slots held by hypotheses from their first item until their last word
    logic alloc_take;

    assign alloc_take = begin_drain | (fire & hyp_end & ~final_hyp & (alloc < 2'd2)) | (waiting & (alloc < 2'd2));

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc <= '0;
        end else begin
            alloc <= alloc + {1'b0, alloc_take} - {1'b0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Operands: stored or wideband sums, tone and layer counts
    // ------------------------------------------------------------------------

    logic       opd_valid;
    item_t      opd_item;
    logic [8:0] opd_tones;

    always_ff @(posedge clk) begin
        if (rst) begin
            opd_valid <= 1'b0;
        end else begin
            opd_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        if (fire) begin
            opd_item.wideband <= next_wb;
            opd_item.last     <= hyp_end;
            opd_item.two      <= 1'b0;
            opd_item.hyp      <= iss_hyp;
            opd_item.sb       <= iss_sb;
            if (next_wb) begin
                opd_tones <= cfg_num_tones;
            end else if (iss_sb == num_sb - 5'd1) begin
                opd_tones <= last_tones;
            end else begin
                opd_tones <= 9'(cfg_sb_size);
            end
        end
    end

    logic [15:0] opd_hyp_word;
    logic [1:0]  opd_n2;
    logic [10:0] opd_count1;
    logic [10:0] opd_count2;

    assign opd_hyp_word = cfg_hyp[16*opd_item.hyp +: 16];
    assign opd_n2       = opd_hyp_word[1:0] - opd_hyp_word[3:2];

    always_comb begin
        case (opd_hyp_word[3:2])
            2'd0:    opd_count1 = 11'(opd_tones);
            2'd1:    opd_count1 = {1'b0, opd_tones, 1'b0};
            2'd2:    opd_count1 = 11'(opd_tones) + {1'b0, opd_tones, 1'b0};
            default: opd_count1 = {opd_tones, 2'b00};
        endcase
        case (opd_n2)
            2'd0:    opd_count2 = 11'd0;
            2'd1:    opd_count2 = 11'(opd_tones);
            2'd2:    opd_count2 = {1'b0, opd_tones, 1'b0};
            default: opd_count2 = 11'(opd_tones) + {1'b0, opd_tones, 1'b0};
        endcase
    end

    // ------------------------------------------------------------------------
    // Binary search, two pipeline stages a step
    // ------------------------------------------------------------------------

    function automatic logic [15:0] threshold(input logic [3:0] index);
        return cfg_thresh[16*(index - 4'd1) +: 16];
    endfunction

    // Stage register sets: cmp_* feeds step s's multiply, prd_* its compare.
    // The compare stage also selects the next step's threshold, so the multiply
    // stage holds nothing but the product.
    logic        cmp_valid  [STEPS];
    item_t       cmp_item   [STEPS];
    logic [31:0] cmp_sum1   [STEPS];
    logic [31:0] cmp_sum2   [STEPS];
    logic [10:0] cmp_cnt1   [STEPS];
    logic [10:0] cmp_cnt2   [STEPS];
    logic [3:0]  cmp_cqi1   [STEPS];
    logic [3:0]  cmp_cqi2   [STEPS];
    logic [15:0] cmp_thr1   [STEPS];
    logic [15:0] cmp_thr2   [STEPS];

    logic        prd_valid  [STEPS];
    item_t       prd_item   [STEPS];
    logic [31:0] prd_sum1   [STEPS];
    logic [31:0] prd_sum2   [STEPS];
    logic [10:0] prd_cnt1   [STEPS];
    logic [10:0] prd_cnt2   [STEPS];
    logic [3:0]  prd_cqi1   [STEPS];
    logic [3:0]  prd_cqi2   [STEPS];
    logic [26:0] prd_prod1  [STEPS];
    logic [26:0] prd_prod2  [STEPS];

    logic        res_valid;
    item_t       res_item;
    logic [3:0]  res_cqi1;
    logic [3:0]  res_cqi2;

    always_ff @(posedge clk) begin
        if (rst) begin
            cmp_valid[0] <= 1'b0;
        end else begin
            cmp_valid[0] <= opd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (opd_valid) begin
            cmp_item[0]     <= opd_item;
            cmp_item[0].two <= (opd_n2 != 2'd0);
            cmp_sum1[0]     <= opd_item.wideband ? wb_sum[64*opd_item.hyp +: 32] : store_rdata[31:0];
            cmp_sum2[0]     <= opd_item.wideband ? wb_sum[64*opd_item.hyp + 32 +: 32] : store_rdata[63:32];
            cmp_cnt1[0]     <= opd_count1;
            cmp_cnt2[0]     <= opd_count2;
            cmp_cqi1[0]     <= '0;
            cmp_cqi2[0]     <= '0;
            cmp_thr1[0]     <= threshold(4'd8);
            cmp_thr2[0]     <= threshold(4'd8);
        end
    end

    for (genvar s = 0; s < STEPS; s++) begin : g_step

        // CQI bits below the step are still zero
        localparam logic [3:0] STEP = 4'(8 >> s);
        localparam logic [3:0] KEEP = ~4'((16 >> s) - 1);
        localparam logic [3:0] NEXT = 4'(4 >> s);

        logic [3:0] base1;
        logic [3:0] base2;
        logic       pass1;
        logic       pass2;

        assign base1 = prd_cqi1[s] & KEEP;
        assign base2 = prd_cqi2[s] & KEEP;
        assign pass1 = (prd_sum1[s] >= 32'(prd_prod1[s]));
        assign pass2 = (prd_sum2[s] >= 32'(prd_prod2[s]));

        always_ff @(posedge clk) begin
            if (rst) begin
                prd_valid[s] <= 1'b0;
            end else begin
                prd_valid[s] <= cmp_valid[s];
            end
        end

        always_ff @(posedge clk) begin
            if (cmp_valid[s]) begin
                prd_item[s]  <= cmp_item[s];
                prd_sum1[s]  <= cmp_sum1[s];
                prd_sum2[s]  <= cmp_sum2[s];
                prd_cnt1[s]  <= cmp_cnt1[s];
                prd_cnt2[s]  <= cmp_cnt2[s];
                prd_cqi1[s]  <= cmp_cqi1[s] & KEEP;
                prd_cqi2[s]  <= cmp_cqi2[s] & KEEP;
                prd_prod1[s] <= cmp_thr1[s] * cmp_cnt1[s];
                prd_prod2[s] <= cmp_thr2[s] * cmp_cnt2[s];
            end
        end

        if (s < STEPS - 1) begin : g_next

            always_ff @(posedge clk) begin
                if (rst) begin
                    cmp_valid[s+1] <= 1'b0;
                end else begin
                    cmp_valid[s+1] <= prd_valid[s];
                end
            end

            // Both candidate thresholds are selected ahead of the compare
            always_ff @(posedge clk) begin
                if (prd_valid[s]) begin
                    cmp_item[s+1] <= prd_item[s];
                    cmp_sum1[s+1] <= prd_sum1[s];
                    cmp_sum2[s+1] <= prd_sum2[s];
                    cmp_cnt1[s+1] <= prd_cnt1[s];
                    cmp_cnt2[s+1] <= prd_cnt2[s];
                    cmp_cqi1[s+1] <= pass1 ? (base1 | STEP) : base1;
                    cmp_cqi2[s+1] <= pass2 ? (base2 | STEP) : base2;
                    cmp_thr1[s+1] <= pass1 ? threshold(base1 | STEP | NEXT) : threshold(base1 | NEXT);
                    cmp_thr2[s+1] <= pass2 ? threshold(base2 | STEP | NEXT) : threshold(base2 | NEXT);
                end
            end

        end else begin : g_last

            always_ff @(posedge clk) begin
                if (rst) begin
                    res_valid <= 1'b0;
                end else begin
                    res_valid <= prd_valid[s];
                end
            end

            always_ff @(posedge clk) begin
                if (prd_valid[s]) begin
                    res_item <= prd_item[s];
                    res_cqi1 <= pass1 ? (base1 | STEP) : base1;
                    res_cqi2 <= (pass2 ? (base2 | STEP) : base2) & {4{prd_item[s].two}};
                end
            end

        end

    end

    // ------------------------------------------------------------------------
    // Differentials and records
    // ------------------------------------------------------------------------

    function automatic logic [1:0] subband_code(input logic [3:0] subband, input logic [3:0] wideband);
        logic [4:0] diff;
        diff = {1'b0, subband} - {1'b0, wideband};
        if (diff[4]) begin
            return 2'd3;
        end else if (diff[3:1] != 3'd0) begin
            return 2'd2;
        end
        return diff[1:0];
    endfunction

    function automatic logic [2:0] spatial_code(input logic [3:0] first, input logic [3:0] second);
        logic [4:0] diff;
        diff = {1'b0, first} - {1'b0, second};
        if (~diff[4] & (diff[3:0] >= 4'd3)) begin
            return 3'd3;
        end else if (diff[4] & (diff[3:0] <= 4'd12)) begin
            return 3'd4;
        end
        return diff[2:0];
    endfunction

    logic [3:0]  col_cqi1;
    logic [3:0]  col_cqi2;
    logic [2:0]  col_spatial;
    logic [75:0] col_diff;
    logic [75:0] next_diff;
    logic        push;
    record_t     push_record;

    always_comb begin
        next_diff = col_diff;
        for (int sb = 0; sb < SUBBANDS; sb++) begin
            if (res_item.sb == 5'(sb)) begin
                next_diff[2*sb +: 2]      = subband_code(res_cqi1, col_cqi1);
                next_diff[38 + 2*sb +: 2] = res_item.two ? subband_code(res_cqi2, col_cqi2) : 2'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (res_valid) begin
            if (res_item.wideband) begin
                col_cqi1    <= res_cqi1;
                col_cqi2    <= res_cqi2;
                col_spatial <= res_item.two ? spatial_code(res_cqi1, res_cqi2) : 3'd0;
                col_diff    <= '0;
            end else begin
                col_diff    <= next_diff;
            end
        end
    end

    assign push                = res_valid & ~res_item.wideband & res_item.last;
    assign push_record.hyp     = res_item.hyp;
    assign push_record.two     = res_item.two;
    assign push_record.spatial = col_spatial;
    assign push_record.cqi2    = col_cqi2;
    assign push_record.cqi1    = col_cqi1;
    assign push_record.diff    = next_diff;

    // ------------------------------------------------------------------------
    // Record slots
    // ------------------------------------------------------------------------

    record_t records [RECORDS];
    logic    rec_wr;
    logic    rec_rd;
    logic    rec_full [RECORDS];
    record_t head;

    always_ff @(posedge clk) begin
        if (push) begin
            records[rec_wr] <= push_record;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | begin_drain) begin
            rec_wr      <= 1'b0;
            rec_rd      <= 1'b0;
            rec_full[0] <= 1'b0;
            rec_full[1] <= 1'b0;
        end else begin
            if (push) begin
                rec_wr           <= ~rec_wr;
                rec_full[rec_wr] <= 1'b1;
            end
            if (pop) begin
                rec_rd           <= ~rec_rd;
                rec_full[rec_rd] <= 1'b0;
            end
        end
    end

    assign head = records[rec_rd];

    // ------------------------------------------------------------------------
    // Report words
    // ------------------------------------------------------------------------

    logic [1:0]  word_index;
    logic        out_load;
    logic [15:0] head_hyp_word;
    logic [31:0] header_word;
    logic [31:0] record_word;

    assign out_load      = ~q_valid | q_ready;
    assign pop           = out_load & ~header_pend & rec_full[rec_rd] & (word_index == 2'd3);
    assign head_hyp_word = cfg_hyp[16*head.hyp +: 16];

    assign header_word = {4'hC, cfg_num_hyp, 3'd0, num_sb, pass_seq,
                          (drop_count > 12'd255) ? 8'hFF : drop_count[7:0]};

    always_comb begin
        case (word_index)
            2'd0:    record_word = {12'd0, head_hyp_word[3:2], head_hyp_word[1:0], head.hyp,
                                    head.two, head.spatial, head.cqi2, head.cqi1};
            2'd1:    record_word = head.diff[31:0];
            2'd2:    record_word = head.diff[63:32];
            default: record_word = {20'd0, head.diff[75:64]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            header_pend <= 1'b0;
            word_index  <= '0;
            q_valid     <= 1'b0;
            q_last      <= 1'b0;
            drain_done  <= 1'b0;
        end else begin
            drain_done <= q_valid & q_ready & q_last;
            if (begin_drain) begin
                header_pend <= 1'b1;
                word_index  <= '0;
            end
            if (out_load) begin
                if (header_pend) begin
                    q_valid     <= 1'b1;
                    q_last      <= 1'b0;
                    header_pend <= 1'b0;
                end else if (rec_full[rec_rd]) begin
                    q_valid    <= 1'b1;
                    q_last     <= (word_index == 2'd3) & (head.hyp == cfg_num_hyp - 4'd1);
                    word_index <= word_index + 2'd1;
                end else begin
                    q_valid <= 1'b0;
                    q_last  <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            q_data <= header_pend ? header_word : record_word;
        end
    end

endmodule
