// ----------------------------------------------------------------------------
// quiet_engine.sv
// Mapper and MI store quiet while their gate is closed
// ----------------------------------------------------------------------------

module quiet_engine (
    input  logic         clk,
    input  logic         ctl_clk,
    input  logic         rst_n,
    input  logic         ctl_rst_n,
    input  logic [127:0] ch_tdata,
    input  logic [15:0]  ch_tuser,
    input  logic         ch_tlast,
    input  logic         ch_tvalid,
    input  logic         rpt_ready,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata
);

    // Every step of the model is one edge of the compute clock. The register port
    // clock takes an edge in any step, so its domain runs at any rate.
    always_comb
        assume (clk);

    cqi_engine u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .ctl_clk   (ctl_clk),
        .ctl_rst_n (ctl_rst_n),
        .ch_tdata  (ch_tdata),
        .ch_tuser  (ch_tuser),
        .ch_tlast  (ch_tlast),
        .ch_tvalid (ch_tvalid),
        .ch_tready (),
        .rpt_data  (),
        .rpt_last  (),
        .rpt_valid (),
        .rpt_ready (rpt_ready),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (),
        .reg_rdata (),
        .reg_irq   (),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (16'd0),
        .scan_out  ()
    );

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // The power-up state is free, and the synchronized compute reset is high in the
    // first cycle. The checks below start after it.
    logic reset_done = 1'b0;

    always_ff @(posedge clk)
        if (u_dut.rst)
            reset_done <= 1'b1;

    always_comb
        if (!reset_done)
            assume (u_dut.rst);

    // ------------------------------------------------------------------------
    // Pass state and TH count
    // ------------------------------------------------------------------------

    logic       idle;
    logic       setup;
    logic       running;
    logic       settled;
    logic [2:0] state;

    assign state   = 3'(u_dut.u_pass.state);
    assign idle    = state == 3'd0;
    assign setup   = state == 3'd1 || state == 3'd2;
    assign running = state == 3'd3 || state == 3'd4;
    assign settled = running && !u_dut.pass_start;

    // A flush clears the units at the edge that ends the cycle in which the pass has
    // already returned to IDLE
    logic active;

    assign active = running || u_dut.flush;

    // TH written to the ring (data or void) since the capture of the pass. A write in
    // a reset or flush cycle is lost, because the ring clears at the same edge.
    logic        entry;
    logic [13:0] entered;

    assign entry = u_dut.u_ingress.x_step && !u_dut.unit_clear;

    always_ff @(posedge clk) begin
        if (u_dut.u_pass.capture)
            entered <= '0;
        else if (entry)
            entered <= entered + 14'd1;
    end

    // TH owned by each unit. The factor loop and factor store share the store's
    // credits, and the SINR unit does not count a TH that the store still holds.
    logic [13:0] in_ring;
    logic [13:0] in_gram;
    logic [13:0] in_factor;
    logic [13:0] in_sinr;
    logic [13:0] in_mapper;
    logic [13:0] in_flight;
    logic        sinr_shared;

    assign sinr_shared = u_dut.u_sinr.live[0] && u_dut.u_sinr.phase <= 4'd12;
    assign in_ring     = 14'(u_dut.u_ch_buffer.count);
    assign in_gram     = 14'(u_dut.u_gram.reserved);
    assign in_factor   = 14'd8 - 14'(u_dut.u_fstore.credits);
    assign in_sinr     = 14'(u_dut.u_sinr.used) - 14'(sinr_shared);
    assign in_mapper   = 14'(u_dut.u_mapper.busy) + 14'(u_dut.u_mapper.th_retired);
    assign in_flight   = in_ring + in_gram + in_factor + in_sinr + in_mapper;

    logic [13:0] ingress_index;
    logic [13:0] ingress_next;

    assign ingress_index = 14'(u_dut.u_ingress.cur_tone) * 14'(u_dut.num_hyp) + 14'(u_dut.u_ingress.cur_hyp);
    logic [13:0] tag_index;

    assign tag_index     = 14'(u_dut.u_ingress.s1_tone) * 14'(u_dut.num_hyp) + 14'(u_dut.u_ingress.s1_hyp);
    assign ingress_next  = 14'(u_dut.u_ingress.next_tone) * 14'(u_dut.num_hyp) + 14'(u_dut.u_ingress.next_hyp);

    // ------------------------------------------------------------------------
    // Unit bookkeeping
    // ------------------------------------------------------------------------

    // Factor loop and factor store. A TH leaves the loop at the edge after phase 7 of
    // its last frame.
    logic [13:0] in_loop;
    logic [13:0] in_store;
    logic [3:0]  store_words;

    assign in_loop     = 14'(u_dut.u_factor.frame_valid[0]) + 14'(u_dut.u_factor.frame_valid[1])
                         + 14'(u_dut.u_factor.frame_valid[2]) + 14'(u_dut.u_factor.frame_valid[3])
                         - 14'(u_dut.u_factor.frame_valid[3] && u_dut.u_factor.phase >= 4'd8);
    assign store_words = u_dut.u_fstore.write_pointer - u_dut.u_fstore.read_pointer;
    assign in_store    = 14'(store_words) + 14'(u_dut.u_fstore.read_pending) + 14'(u_dut.u_fstore.s_valid);

    // Gram banks between the channel word and the full flag
    logic [1:0] filling = 2'b00;
    logic       bank_done;

    assign bank_done = u_dut.u_gram.write_valid && !u_dut.u_gram.write_diag && u_dut.u_gram.write_target == 2'd2;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (u_dut.unit_clear)
                filling[b] <= 1'b0;
            else if (u_dut.u_ch_buffer.rd_valid && u_dut.u_gram.fill_bank == 1'(b))
                filling[b] <= 1'b1;
            else if (bank_done && u_dut.u_gram.write_bank == 1'(b))
                filling[b] <= 1'b0;
        end
    end

    logic [1:0] occupied;

    assign occupied = filling | {u_dut.u_gram.bank_full[1], u_dut.u_gram.bank_full[0]};

    // Stages of lane 0, newest first, and whether each holds the last step of its TH
    logic [5:0] stage_valid;
    logic [5:0] stage_bank;
    logic [5:0] stage_final;

    assign stage_valid = {u_dut.u_gram.write_valid, u_dut.u_gram.sum_valid[0], u_dut.u_gram.lanes[0].u_lane.acc_valid,
                          u_dut.u_gram.lanes[0].u_lane.part_valid, u_dut.u_gram.lanes[0].u_lane.op_reg_valid,
                          u_dut.u_gram.busy};
    assign stage_bank  = {u_dut.u_gram.write_bank, u_dut.u_gram.sum_bank[0], u_dut.u_gram.lanes[0].u_lane.acc_bank,
                          u_dut.u_gram.lanes[0].u_lane.part_bank, u_dut.u_gram.lanes[0].u_lane.op_reg_bank,
                          u_dut.u_gram.lane_bank};
    assign stage_final = {bank_done,
                          u_dut.u_gram.sum_valid[0] && !u_dut.u_gram.sum_square[0] && u_dut.u_gram.sum_target[0] == 2'd2,
                          u_dut.u_gram.lanes[0].u_lane.acc_valid && u_dut.u_gram.lanes[0].u_lane.acc_last
                          && !u_dut.u_gram.lanes[0].u_lane.acc_square && u_dut.u_gram.lanes[0].u_lane.acc_target == 2'd2,
                          u_dut.u_gram.lanes[0].u_lane.part_valid && u_dut.u_gram.lanes[0].u_lane.part_last
                          && !u_dut.u_gram.lanes[0].u_lane.part_square && u_dut.u_gram.lanes[0].u_lane.part_target == 2'd2,
                          u_dut.u_gram.lanes[0].u_lane.op_reg_valid && u_dut.u_gram.lanes[0].u_lane.op_reg_last
                          && !u_dut.u_gram.lanes[0].u_lane.op_reg_square && u_dut.u_gram.lanes[0].u_lane.op_reg_target == 2'd2,
                          u_dut.u_gram.busy && u_dut.u_gram.step == 4'd15};

    // Each lane stage holds the step issued k cycles before, k being its depth. The age
    // counts the cycles since the last step 15.
    logic [4:0] issue_age = 5'd0;

    always_ff @(posedge clk) begin
        if (u_dut.unit_clear)
            issue_age <= 5'd31;
        else if (u_dut.u_gram.busy && u_dut.u_gram.step == 4'd15)
            issue_age <= 5'd1;
        else if (issue_age != 5'd31)
            issue_age <= issue_age + 5'd1;
    end

    function automatic logic [3:0] op_fields(input logic [3:0] step);
        logic square;
        square = step[3:2] == 2'd0;
        return {square, square ? step[0] : step[1:0] == 2'd3,
                square ? {1'b0, step[1]} : step[3:2] - 2'd1};
    endfunction

    // Owner of the step issued k cycles before: the TH now issuing, or the one before it
    function automatic logic [5:0] held(input int depth);
        logic [5:0] value;
        logic       bank;
        logic       exists;
        if (u_dut.u_gram.busy && {1'b0, u_dut.u_gram.step} >= 5'(depth)) begin
            value  = {2'b00, u_dut.u_gram.step} - 6'(depth);
            bank   = u_dut.u_gram.lane_bank;
            exists = 1'b1;
        end else begin
            value  = 6'd15 + 6'(issue_age) - 6'(depth);
            bank   = u_dut.u_gram.busy ? !u_dut.u_gram.lane_bank : u_dut.u_gram.lane_bank;
            exists = 6'(issue_age) <= 6'(depth);
        end
        return {exists, bank, value[3:0]};
    endfunction

    logic gram_timing;

    always_comb begin
        logic [5:0] h1, h2, h3, h4, h5, h6, h7;
        logic [3:0] f4, f5;
        h1 = held(1);
        h2 = held(2);
        h3 = held(3);
        h4 = held(4);
        h5 = held(5);
        h6 = held(6);
        h7 = held(7);
        f4 = op_fields(h4[3:0]);
        f5 = op_fields(h5[3:0]);
        gram_timing = 1'b1;

        if (u_dut.u_gram.lanes[0].u_lane.op_reg_valid != h1[5])
            gram_timing = 1'b0;
        if (h1[5] && {u_dut.u_gram.lanes[0].u_lane.op_reg_bank, u_dut.u_gram.lanes[0].u_lane.op_reg_square,
                      u_dut.u_gram.lanes[0].u_lane.op_reg_last, u_dut.u_gram.lanes[0].u_lane.op_reg_target}
                     != {h1[4], op_fields(h1[3:0])})
            gram_timing = 1'b0;

        if (u_dut.u_gram.lanes[0].u_lane.part_valid != h2[5])
            gram_timing = 1'b0;
        if (h2[5] && {u_dut.u_gram.lanes[0].u_lane.part_bank, u_dut.u_gram.lanes[0].u_lane.part_square,
                      u_dut.u_gram.lanes[0].u_lane.part_last, u_dut.u_gram.lanes[0].u_lane.part_target}
                     != {h2[4], op_fields(h2[3:0])})
            gram_timing = 1'b0;

        if (u_dut.u_gram.lanes[0].u_lane.acc_valid != h3[5])
            gram_timing = 1'b0;
        if (h3[5] && {u_dut.u_gram.lanes[0].u_lane.acc_bank, u_dut.u_gram.lanes[0].u_lane.acc_square,
                      u_dut.u_gram.lanes[0].u_lane.acc_last, u_dut.u_gram.lanes[0].u_lane.acc_target}
                     != {h3[4], op_fields(h3[3:0])})
            gram_timing = 1'b0;

        if (u_dut.u_gram.sum_valid[0] != (h4[5] && f4[2]))
            gram_timing = 1'b0;
        if (h4[5] && f4[2] && {u_dut.u_gram.sum_bank[0], u_dut.u_gram.sum_square[0], u_dut.u_gram.sum_target[0]}
                              != {h4[4], f4[3], f4[1:0]})
            gram_timing = 1'b0;

        if (u_dut.u_gram.shift_go != (h5[5] && h5[3:0] == 4'd3))
            gram_timing = 1'b0;
        if (u_dut.u_gram.shift_go && u_dut.u_gram.shift_bank != h5[4])
            gram_timing = 1'b0;

        if (u_dut.u_gram.diag_go != (h6[5] && h6[3:0] == 4'd3))
            gram_timing = 1'b0;
        if (u_dut.u_gram.diag_go && u_dut.u_gram.diag_bank != h6[4])
            gram_timing = 1'b0;

        if (u_dut.u_gram.write_valid != ((h5[5] && !f5[3] && f5[2]) || (h7[5] && h7[3:0] == 4'd3)))
            gram_timing = 1'b0;
        if (h5[5] && !f5[3] && f5[2]
            && {u_dut.u_gram.write_diag, u_dut.u_gram.write_bank, u_dut.u_gram.write_target} != {1'b0, h5[4], f5[1:0]})
            gram_timing = 1'b0;
        if (h7[5] && h7[3:0] == 4'd3 && {u_dut.u_gram.write_diag, u_dut.u_gram.write_bank} != {1'b1, h7[4]})
            gram_timing = 1'b0;
    end

    logic [1:0] stage_present;

    always_comb
        for (int b = 0; b < 2; b++) begin
            stage_present[b] = 1'b0;
            for (int k = 0; k < 6; k++)
                if (stage_valid[k] && stage_bank[k] == 1'(b))
                    stage_present[b] = 1'b1;
        end

    // A stage that holds the last step of a TH has no newer step of the same bank behind it
    logic gram_order;

    always_comb begin
        gram_order = 1'b1;
        for (int k = 1; k < 6; k++)
            for (int j = 0; j < k; j++)
                if (stage_final[k] && stage_valid[j] && stage_bank[j] == stage_bank[k])
                    gram_order = 1'b0;

        // The diagonal path of a TH ends long before its last step
        for (int k = 0; k < 6; k++)
            if (stage_final[k] && ((u_dut.u_gram.shift_go && u_dut.u_gram.shift_bank == stage_bank[k])
                                   || (u_dut.u_gram.diag_go && u_dut.u_gram.diag_bank == stage_bank[k])
                                   || (u_dut.u_gram.write_valid && u_dut.u_gram.write_diag
                                       && u_dut.u_gram.write_bank == stage_bank[k])))
                gram_order = 1'b0;
    end

    // SINR entries in use run from read_entry, and the live frames hold the newest
    function automatic logic [1:0] back3(input logic [1:0] entry, input logic [1:0] count);
        logic [2:0] value;
        value = {1'b0, entry} + 3'd6 - {1'b0, count};
        return 2'(value % 3'd3);
    endfunction

    logic [1:0] sinr_count;
    logic [2:0] sinr_occupied;

    assign sinr_count = 2'((3'd3 + {1'b0, u_dut.u_sinr.write_entry} - {1'b0, u_dut.u_sinr.read_entry}) % 3'd3);

    always_comb
        for (int e = 0; e < 3; e++)
            sinr_occupied[e] = 2'((3'(e) + 3'd3 - {1'b0, u_dut.u_sinr.read_entry}) % 3'd3) < u_dut.u_sinr.used;

    // Quantizer items from the operand stage (0) to the result stage (9). An item is
    // ordered by hypothesis, then wideband before subbands, then subband.
    logic [9:0] item_valid;
    logic [9:0] item_key [10];
    logic [9:0] item_last;
    logic [9:0] item_wideband;
    logic [9:0] issue_key;
    logic [3:0] final_hyp;

    function automatic logic [9:0] item_order(input logic [3:0] hyp, input logic wideband, input logic [4:0] sb);
        return {hyp, !wideband, sb};
    endfunction

    assign final_hyp = u_dut.num_hyp - 4'd1;
    assign issue_key = item_order(u_dut.u_quant.iss_hyp, u_dut.u_quant.next_wb, u_dut.u_quant.iss_sb);

    always_comb begin
        item_valid[0]    = u_dut.u_quant.opd_valid;
        item_key[0]      = item_order(u_dut.u_quant.opd_item.hyp, u_dut.u_quant.opd_item.wideband, u_dut.u_quant.opd_item.sb);
        item_last[0]     = u_dut.u_quant.opd_item.last;
        item_wideband[0] = u_dut.u_quant.opd_item.wideband;
        for (int s = 0; s < 4; s++) begin
            item_valid[1+2*s]    = u_dut.u_quant.cmp_valid[s];
            item_key[1+2*s]      = item_order(u_dut.u_quant.cmp_item[s].hyp, u_dut.u_quant.cmp_item[s].wideband,
                                              u_dut.u_quant.cmp_item[s].sb);
            item_last[1+2*s]     = u_dut.u_quant.cmp_item[s].last;
            item_wideband[1+2*s] = u_dut.u_quant.cmp_item[s].wideband;
            item_valid[2+2*s]    = u_dut.u_quant.prd_valid[s];
            item_key[2+2*s]      = item_order(u_dut.u_quant.prd_item[s].hyp, u_dut.u_quant.prd_item[s].wideband,
                                              u_dut.u_quant.prd_item[s].sb);
            item_last[2+2*s]     = u_dut.u_quant.prd_item[s].last;
            item_wideband[2+2*s] = u_dut.u_quant.prd_item[s].wideband;
        end
        item_valid[9]    = u_dut.u_quant.res_valid;
        item_key[9]      = item_order(u_dut.u_quant.res_item.hyp, u_dut.u_quant.res_item.wideband, u_dut.u_quant.res_item.sb);
        item_last[9]     = u_dut.u_quant.res_item.last;
        item_wideband[9] = u_dut.u_quant.res_item.wideband;
    end

    // Items in issue order, each well formed, and hypotheses that hold a slot
    logic       item_ordered;
    logic       item_formed;
    logic [4:0] slots_held;

    always_comb begin
        item_ordered = 1'b1;
        item_formed  = 1'b1;
        slots_held   = 5'(u_dut.u_quant.rec_full[0]) + 5'(u_dut.u_quant.rec_full[1]) + 5'(u_dut.u_quant.issuing);
        for (int k = 0; k < 10; k++) begin
            if (item_valid[k]) begin
                if (item_key[k] >= issue_key || item_key[k][9:6] > final_hyp)
                    item_ordered = 1'b0;
                if (!item_wideband[k] && item_key[k][4:0] >= u_dut.u_quant.num_sb)
                    item_formed = 1'b0;
                if (item_wideband[k] && item_key[k][4:0] != 5'd0)
                    item_formed = 1'b0;
                if (item_last[k] != (!item_wideband[k] && item_key[k][4:0] == u_dut.u_quant.num_sb - 5'd1))
                    item_formed = 1'b0;
                if (item_last[k])
                    slots_held = slots_held + 5'd1;
                for (int j = 0; j < k; j++)
                    if (item_valid[j] && item_key[j] <= item_key[k])
                        item_ordered = 1'b0;
                for (int r = 0; r < 2; r++)
                    if (u_dut.u_quant.rec_full[r] && u_dut.u_quant.records[r].hyp >= item_key[k][9:6])
                        item_ordered = 1'b0;
            end
        end
    end

    // Report words marked last, from the quantizer output to the port
    logic       last_in_fifo;
    logic       last_early;
    logic [2:0] fifo_slot;

    always_comb begin
        last_in_fifo = 1'b0;
        last_early   = 1'b0;
        for (int i = 0; i < 8; i++) begin
            fifo_slot = u_dut.u_egress.read_ptr + 3'(i);
            if (4'(i) < u_dut.u_egress.count && u_dut.u_egress.fifo_word[fifo_slot][32])
                last_in_fifo = 1'b1;
            if (4'(i) + 4'd1 < u_dut.u_egress.count && u_dut.u_egress.fifo_word[fifo_slot][32])
                last_early = 1'b1;
        end
    end

    logic quant_drained;
    logic quant_empty;

    assign quant_drained = !u_dut.u_quant.drain_pend && quant_empty;
    assign quant_empty   = !u_dut.u_quant.issuing && !u_dut.u_quant.waiting
                           && u_dut.u_quant.alloc == 2'd0 && !u_dut.u_quant.header_pend
                           && !u_dut.u_quant.opd_valid && !u_dut.u_quant.res_valid
                           && !u_dut.u_quant.cmp_valid[0] && !u_dut.u_quant.cmp_valid[1]
                           && !u_dut.u_quant.cmp_valid[2] && !u_dut.u_quant.cmp_valid[3]
                           && !u_dut.u_quant.prd_valid[0] && !u_dut.u_quant.prd_valid[1]
                           && !u_dut.u_quant.prd_valid[2] && !u_dut.u_quant.prd_valid[3]
                           && !u_dut.u_quant.rec_full[0] && !u_dut.u_quant.rec_full[1];

    // ------------------------------------------------------------------------
    // Unit states between passes
    // ------------------------------------------------------------------------

    logic ring_clean;
    logic gram_clean;
    logic factor_clean;
    logic sinr_clean;
    logic mapper_clean;
    logic quant_clean;
    logic egress_clean;

    assign ring_clean = u_dut.u_ch_buffer.count == 9'd0 && !u_dut.u_ch_buffer.access_valid
                        && !u_dut.u_ch_buffer.rd_valid;

    assign gram_clean = u_dut.u_gram.reserved == 2'd0 && !u_dut.u_gram.rd_req
                        && u_dut.u_gram.request_age == 2'b00 && !u_dut.u_gram.busy
                        && !u_dut.u_gram.bank_full[0] && !u_dut.u_gram.bank_full[1]
                        && !u_dut.u_gram.shift_go && !u_dut.u_gram.diag_go && !u_dut.u_gram.write_valid
                        && !u_dut.u_gram.lanes[0].u_lane.op_reg_valid && !u_dut.u_gram.lanes[0].u_lane.part_valid
                        && !u_dut.u_gram.lanes[0].u_lane.acc_valid && !u_dut.u_gram.sum_valid[0];

    assign factor_clean = u_dut.u_factor.frame_valid[2:0] == 3'b000
                          && (!u_dut.u_factor.frame_valid[3] || u_dut.u_factor.phase >= 4'd8)
                          && !u_dut.u_factor.f_valid
                          && u_dut.u_fstore.credits == 4'd8
                          && u_dut.u_fstore.write_pointer == u_dut.u_fstore.read_pointer
                          && !u_dut.u_fstore.read_pending && !u_dut.u_fstore.s_valid;

    // A frame may still run out its last phases after the TH has left, which is harmless
    assign sinr_clean = u_dut.u_sinr.used == 2'd0 && u_dut.u_sinr.live[1:0] == 2'b00
                        && (!u_dut.u_sinr.live[2] || u_dut.u_sinr.phase > 4'd11)
                        && !u_dut.u_sinr.entry_done[0] && !u_dut.u_sinr.entry_done[1]
                        && !u_dut.u_sinr.entry_done[2];

    assign mapper_clean = u_dut.u_mapper.phase == '0 && !u_dut.u_mapper.busy
                          && !u_dut.u_mapper.pt_valid && !u_dut.u_mapper.prod_valid
                          && !u_dut.u_mapper.mi_valid && !u_dut.u_mapper.th_retired
                          && !u_dut.u_mapper.last_retired && !u_dut.u_mistore.read_touched;

    assign quant_clean = !u_dut.u_quant.running && !u_dut.u_quant.drain_pend
                         && !u_dut.u_quant.issuing && !u_dut.u_quant.waiting
                         && u_dut.u_quant.alloc == 2'd0 && !u_dut.u_quant.header_pend
                         && !u_dut.u_quant.q_valid && !u_dut.u_quant.drain_done
                         && !u_dut.u_quant.opd_valid && !u_dut.u_quant.res_valid
                         && !u_dut.u_quant.cmp_valid[0] && !u_dut.u_quant.cmp_valid[1]
                         && !u_dut.u_quant.cmp_valid[2] && !u_dut.u_quant.cmp_valid[3]
                         && !u_dut.u_quant.prd_valid[0] && !u_dut.u_quant.prd_valid[1]
                         && !u_dut.u_quant.prd_valid[2] && !u_dut.u_quant.prd_valid[3]
                         && !u_dut.u_quant.rec_full[0] && !u_dut.u_quant.rec_full[1];

    assign egress_clean = u_dut.u_egress.count == 4'd0 && !u_dut.u_egress.rpt_valid
                          && !u_dut.u_egress.last_sent;

    // ------------------------------------------------------------------------
    // Quiet condition of the mapper and MI store
    // ------------------------------------------------------------------------

    logic quiet;

    assign quiet = !u_dut.unit_clear && !u_dut.pass_start && !u_dut.t_valid && !u_dut.quant_rd
                   && u_dut.u_mapper.phase == '0 && !u_dut.u_mapper.busy
                   && !u_dut.u_mapper.pt_valid && !u_dut.u_mapper.prod_valid
                   && !u_dut.u_mapper.mi_valid && !u_dut.u_mapper.th_retired
                   && !u_dut.u_mapper.last_retired && !u_dut.u_mistore.read_touched;

    // ------------------------------------------------------------------------
    // Helper groups
    // ------------------------------------------------------------------------

    // A task proves the helpers of one group (QUIET_GROUP) and assumes that every
    // helper held in the cycle before. Group 0 proves all helpers in one task. The
    // register is free at power-up, so the assumption says nothing about the first
    // cycle, and a helper that fails first fails in its own task.
`ifndef QUIET_GROUP
`define QUIET_GROUP 0
`endif

`define QUIET_HELPER(GROUP, NAME, EXPR) \
    helpers_held &= (EXPR); \
    if (`QUIET_GROUP == 0 || `QUIET_GROUP == GROUP) \
        NAME : assert (EXPR);

    logic helpers_held;
    logic helpers_before;

    always_ff @(posedge clk)
        helpers_before <= helpers_held;

    always_comb
        if (`QUIET_GROUP != 0)
            assume (helpers_before);

    always_comb begin
        helpers_held = 1'b1;
        if (reset_done) begin
`ifdef WRONG_QUIET
            // Deliberately wrong: the flush is left out of the gate enable
            `QUIET_HELPER(1, quiet_no_flush, u_dut.pass_busy || u_dut.rst || quiet)
`else
            `QUIET_HELPER(1, quiet_gate_closed, u_dut.u_cg_mapper.open || quiet)
`endif

            // Pass control
            `QUIET_HELPER(1, busy_state, u_dut.pass_busy == !idle)
            `QUIET_HELPER(1, run_state, u_dut.pass_run == (state == 3'd3))
            `QUIET_HELPER(1, start_state, !u_dut.pass_start || state == 3'd3)
            `QUIET_HELPER(1, flush_state, !u_dut.flush || idle)
            `QUIET_HELPER(1, state_range, state <= 3'd4)
            `QUIET_HELPER(1, setup_range, !running || (u_dut.num_hyp != 4'd0 && u_dut.num_hyp <= 4'd12
                                                       && u_dut.num_tones != 9'd0
                                                       && u_dut.u_pass.num_th == 13'(u_dut.num_tones) * 13'(u_dut.num_hyp)))

            // Ingress writes one ring entry per TH index and stops at the last
            `QUIET_HELPER(2, entry_window, !entry || settled)
            `QUIET_HELPER(2, entry_setup, !setup || (entered == 14'd0 && u_dut.u_pass.retired_count == 13'd0
                                                         && !u_dut.u_pass.quant_started && !u_dut.quant_start))
            `QUIET_HELPER(2, entry_index, !settled || entered == ingress_index)
            `QUIET_HELPER(3, entry_next, !settled || u_dut.u_ingress.done || ingress_next == ingress_index + 14'd1)
            `QUIET_HELPER(2, entry_hyp, !settled || (u_dut.u_ingress.cur_hyp < u_dut.num_hyp
                                                         && u_dut.u_ingress.next_hyp < u_dut.num_hyp))
            `QUIET_HELPER(2, entry_done, !settled || u_dut.u_ingress.done == (entered == 14'(u_dut.u_pass.num_th)))
            `QUIET_HELPER(2, entry_limit, !running || entered <= 14'(u_dut.u_pass.num_th))
            `QUIET_HELPER(2, entry_finish, !u_dut.u_ingress.done
                                           || (!u_dut.u_ingress.s1_valid && u_dut.u_ingress.skid_count == 2'd0
                                               && !u_dut.u_ingress.ready && !u_dut.u_ingress.frame_ok))
            `QUIET_HELPER(2, entry_parked, u_dut.unit_clear || settled || u_dut.u_ingress.done
                                           || (!u_dut.u_ingress.s1_valid && u_dut.u_ingress.skid_count == 2'd0
                                               && !u_dut.u_ingress.ready && !u_dut.u_ingress.frame_ok))
            `QUIET_HELPER(2, entry_drain, state != 3'd4 || u_dut.u_ingress.done)
            `QUIET_HELPER(2, entry_final, !(settled && u_dut.u_ingress.frame_ok)
                                          || u_dut.u_ingress.final_seen == u_dut.u_ingress.cur_is_last)
            `QUIET_HELPER(2, entry_first, !(settled && u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd0
                                            && u_dut.u_ingress.s1_tag_ok && !u_dut.u_ingress.s1_last
                                            && tag_index == 14'(u_dut.u_pass.num_th) - 14'd1)
                                          || u_dut.u_ingress.final_seen)
            `QUIET_HELPER(2, entry_stop, !(settled && u_dut.u_ingress.final_seen)
                                         || ((!(u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd2
                                                && u_dut.u_ingress.s1_last)
                                              && !(u_dut.u_ingress.skid_count != 2'd0 && u_dut.u_ingress.head_last
                                                   && u_dut.u_ingress.frame_pos == 2'd2)
                                              && !(u_dut.u_ingress.skid_count == 2'd2 && u_dut.u_ingress.tail_last
                                                   && !u_dut.u_ingress.head_last && u_dut.u_ingress.frame_pos == 2'd1))
                                             || u_dut.u_ingress.stop))
            `QUIET_HELPER(2, entry_s1_final, !(settled && u_dut.u_ingress.s1_valid)
                                             || u_dut.u_ingress.s1_final == (u_dut.u_ingress.s1_tone == u_dut.u_ingress.tones_m1
                                                                             && u_dut.u_ingress.s1_hyp == u_dut.u_ingress.hyp_m1))
            `QUIET_HELPER(2, entry_stopped, !u_dut.u_ingress.stop || u_dut.u_ingress.final_seen || u_dut.u_ingress.done)
            `QUIET_HELPER(2, entry_ready, !(u_dut.u_ingress.ready && (u_dut.u_ingress.skid_count == 2'd2 || u_dut.u_ingress.stop)))
            `QUIET_HELPER(2, entry_newest, !(settled && u_dut.u_ingress.final_seen && u_dut.u_ingress.stop)
                                           || (u_dut.u_ingress.skid_count == 2'd2 ? u_dut.u_ingress.tail_last
                                               : u_dut.u_ingress.skid_count == 2'd1 ? u_dut.u_ingress.head_last
                                               : u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_last)
                                           && !(u_dut.u_ingress.skid_count == 2'd2 && u_dut.u_ingress.head_last
                                                && u_dut.u_ingress.frame_pos != 2'd1)
                                           && !(u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_last
                                                && u_dut.u_ingress.skid_count != 2'd0
                                                && !(u_dut.u_ingress.s1_pos == 2'd1 && u_dut.u_ingress.skid_count == 2'd1
                                                     && u_dut.u_ingress.frame_pos == 2'd0)))
            `QUIET_HELPER(2, entry_frame, !u_dut.u_ingress.frame_ok
                                          || (u_dut.u_ingress.s1_valid ? (u_dut.u_ingress.s1_pos == 2'd1 || u_dut.u_ingress.s1_pos == 2'd2)
                                                                       : (u_dut.u_ingress.frame_pos == 2'd1
                                                                          || u_dut.u_ingress.frame_pos == 2'd2)))
            `QUIET_HELPER(2, entry_position, !u_dut.u_ingress.s1_valid
                                             || u_dut.u_ingress.frame_pos == (u_dut.u_ingress.s1_last ? 2'd0
                                                                              : u_dut.u_ingress.s1_pos == 2'd3 ? 2'd3
                                                                              : u_dut.u_ingress.s1_pos + 2'd1))
            `QUIET_HELPER(2, entry_seen, u_dut.u_ingress.final_seen
                                         == ((u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd0
                                              && u_dut.u_ingress.s1_final && u_dut.u_ingress.s1_tag_ok
                                              && !u_dut.u_ingress.s1_last)
                                             || (u_dut.u_ingress.frame_ok && u_dut.u_ingress.frame_final)))
            `QUIET_HELPER(2, entry_frame_final, !(settled && u_dut.u_ingress.frame_ok)
                                                || u_dut.u_ingress.frame_final == u_dut.u_ingress.cur_is_last)
            `QUIET_HELPER(2, entry_room, !u_dut.u_ingress.frame_ok || !u_dut.u_ch_buffer.ring_full)
            `QUIET_HELPER(2, entry_skid, u_dut.u_ingress.skid_count <= 2'd2)
            `QUIET_HELPER(3, entry_tag, !(settled && u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd0
                                          && u_dut.u_ingress.s1_tag_ok)
                                        || (u_dut.u_ingress.s1_tone < u_dut.num_tones
                                            && u_dut.u_ingress.s1_hyp < u_dut.num_hyp
                                            && tag_index >= ingress_index
                                            && u_dut.u_ingress.s1_gap == (tag_index != ingress_index)))
            `QUIET_HELPER(2, entry_copies, !settled || (u_dut.u_ingress.tones_m1 == u_dut.num_tones - 9'd1
                                                        && u_dut.u_ingress.hyp_m1 == u_dut.num_hyp - 4'd1))

            // Every TH entered is in exactly one unit or counted as retired
            `QUIET_HELPER(1, flow_balance, idle || entered == in_flight + 14'(u_dut.u_pass.retired_count))
            `QUIET_HELPER(1, credit_range, u_dut.u_fstore.credits <= 4'd8)
            `QUIET_HELPER(1, sinr_shared_used, !sinr_shared || (u_dut.u_sinr.used != 2'd0 && u_dut.u_fstore.s_valid))
            `QUIET_HELPER(1, ring_empty, u_dut.u_ch_buffer.empty == (u_dut.u_ch_buffer.count == 9'd0))
            `QUIET_HELPER(1, ring_full, u_dut.u_ch_buffer.ring_full == (u_dut.u_ch_buffer.count == 9'd256))
            `QUIET_HELPER(1, ring_range, u_dut.u_ch_buffer.count <= 9'd256)
            `QUIET_HELPER(1, ring_request, !u_dut.u_gram.rd_req || !u_dut.u_ch_buffer.empty)
            `QUIET_HELPER(1, drain_count, !running || !u_dut.u_pass.quant_started
                                          || (14'(u_dut.u_pass.retired_count) == 14'(u_dut.u_pass.num_th)
                                              && entered == 14'(u_dut.u_pass.num_th) && in_flight == 14'd0))
            `QUIET_HELPER(1, drain_before, !running || u_dut.u_pass.quant_started || (quant_clean && egress_clean))

            // Ring and Gram former request
            `QUIET_HELPER(1, ring_pointers, 9'(8'(u_dut.u_ch_buffer.write_ptr - u_dut.u_ch_buffer.read_ptr))
                                            == (u_dut.u_ch_buffer.count & 9'hFF))
            `QUIET_HELPER(1, ring_access, u_dut.u_ch_buffer.access_valid == u_dut.u_gram.request_age[0])
            `QUIET_HELPER(1, ring_word, u_dut.u_ch_buffer.rd_valid == u_dut.u_gram.request_age[1])
            `QUIET_HELPER(1, gram_request, 2'(u_dut.u_gram.rd_req) + 2'(u_dut.u_gram.request_age[0])
                                           + 2'(u_dut.u_gram.request_age[1]) <= 2'd1)
            `QUIET_HELPER(1, gram_reserved, u_dut.u_gram.reserved <= 2'd2
                                            && (!u_dut.u_gram.rd_req || u_dut.u_gram.reserved <= 2'd1))
            `QUIET_HELPER(1, gram_step, (!u_dut.u_gram.rd_req || !u_dut.u_gram.busy || u_dut.u_gram.step >= 4'd13)
                                        && (!u_dut.u_gram.request_age[0] || !u_dut.u_gram.busy
                                            || u_dut.u_gram.step >= 4'd14)
                                        && (!u_dut.u_gram.request_age[1] || !u_dut.u_gram.busy
                                            || u_dut.u_gram.step == 4'd15))

            `QUIET_HELPER(1, gram_count, 3'(u_dut.u_gram.reserved) == 3'(u_dut.u_gram.request_age[0])
                                         + 3'(u_dut.u_gram.request_age[1]) + 3'(filling[0]) + 3'(filling[1])
                                         + 3'(u_dut.u_gram.bank_full[0]) + 3'(u_dut.u_gram.bank_full[1]))
            `QUIET_HELPER(1, gram_order_ok, gram_order)
            `QUIET_HELPER(1, gram_timed, gram_timing && issue_age != 5'd0
                                         && (!u_dut.u_gram.busy || issue_age > 5'(u_dut.u_gram.step)))
            `QUIET_HELPER(1, gram_tail, !filling[!u_dut.u_gram.lane_bank] || (u_dut.u_gram.busy && issue_age <= 5'd5))
            `QUIET_HELPER(1, gram_present, (!filling[0] || stage_present[0]) && (!filling[1] || stage_present[1]))
            `QUIET_HELPER(1, gram_rotation, (u_dut.u_gram.read_bank ^ u_dut.u_gram.fill_bank) == (occupied[0] ^ occupied[1])
                                            && (occupied == 2'b00 || occupied[u_dut.u_gram.read_bank])
                                            && (!u_dut.u_gram.bank_full[!u_dut.u_gram.read_bank]
                                                || u_dut.u_gram.bank_full[u_dut.u_gram.read_bank])
                                            && (!(u_dut.u_gram.rd_req || u_dut.u_gram.request_age != 2'b00)
                                                || !occupied[u_dut.u_gram.fill_bank]))
            `QUIET_HELPER(1, gram_banks, !(filling[0] && u_dut.u_gram.bank_full[0])
                                         && !(filling[1] && u_dut.u_gram.bank_full[1]))
            `QUIET_HELPER(1, gram_fill, (!u_dut.u_gram.busy || filling[u_dut.u_gram.lane_bank])
                                        && (!u_dut.u_gram.busy || u_dut.u_gram.fill_bank != u_dut.u_gram.lane_bank)
                                        && (!u_dut.u_gram.lanes[0].u_lane.op_reg_valid
                                            || filling[u_dut.u_gram.lanes[0].u_lane.op_reg_bank])
                                        && (!u_dut.u_gram.lanes[0].u_lane.part_valid
                                            || filling[u_dut.u_gram.lanes[0].u_lane.part_bank])
                                        && (!u_dut.u_gram.lanes[0].u_lane.acc_valid
                                            || filling[u_dut.u_gram.lanes[0].u_lane.acc_bank])
                                        && (!u_dut.u_gram.sum_valid[0] || filling[u_dut.u_gram.sum_bank[0]])
                                        && (!u_dut.u_gram.shift_go || filling[u_dut.u_gram.shift_bank])
                                        && (!u_dut.u_gram.diag_go || filling[u_dut.u_gram.diag_bank])
                                        && (!u_dut.u_gram.write_valid || filling[u_dut.u_gram.write_bank]))

            // Factor loop and store
            `QUIET_HELPER(1, factor_out, u_dut.u_factor.f_valid
                                         == (u_dut.u_factor.frame_valid[3] && u_dut.u_factor.phase == 4'd7))
            `QUIET_HELPER(1, factor_credit, in_factor == in_loop + in_store)
            `QUIET_HELPER(1, store_depth, store_words <= 4'd8)
            `QUIET_HELPER(1, store_read, !u_dut.u_fstore.read_pending || !u_dut.u_fstore.s_valid)

            // SINR entries
            `QUIET_HELPER(1, sinr_range, u_dut.u_sinr.write_entry <= 2'd2 && u_dut.u_sinr.read_entry <= 2'd2)
            `QUIET_HELPER(1, sinr_used, u_dut.u_sinr.used == 2'd3 ? u_dut.u_sinr.write_entry == u_dut.u_sinr.read_entry
                                                               : u_dut.u_sinr.used == sinr_count)
            `QUIET_HELPER(1, sinr_done, (!u_dut.u_sinr.entry_done[0] || sinr_occupied[0])
                                        && (!u_dut.u_sinr.entry_done[1] || sinr_occupied[1])
                                        && (!u_dut.u_sinr.entry_done[2] || sinr_occupied[2]))
            `QUIET_HELPER(1, sinr_slots, (!u_dut.u_sinr.live[0]
                                          || u_dut.u_sinr.slot_entry[0] == back3(u_dut.u_sinr.write_entry, 2'd1))
                                         && (!u_dut.u_sinr.live[1]
                                             || u_dut.u_sinr.slot_entry[1] == back3(u_dut.u_sinr.write_entry,
                                                    2'(u_dut.u_sinr.live[0]) + 2'd1))
                                         && (!u_dut.u_sinr.live[2]
                                             || u_dut.u_sinr.slot_entry[2] == back3(u_dut.u_sinr.write_entry,
                                                    2'(u_dut.u_sinr.live[0]) + 2'(u_dut.u_sinr.live[1]) + 2'd1)))
            `QUIET_HELPER(1, sinr_live, (!u_dut.u_sinr.live[0] || sinr_occupied[u_dut.u_sinr.slot_entry[0]])
                                        && (!u_dut.u_sinr.live[1] || sinr_occupied[u_dut.u_sinr.slot_entry[1]])
                                        && (!u_dut.u_sinr.live[2] || u_dut.u_sinr.phase > 4'd11
                                            || sinr_occupied[u_dut.u_sinr.slot_entry[2]]))

            `QUIET_HELPER(1, sinr_pending, (!u_dut.u_sinr.live[0] || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[0]])
                                           && (!u_dut.u_sinr.live[1] || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[1]])
                                           && (!u_dut.u_sinr.live[2] || u_dut.u_sinr.phase > 4'd11
                                               || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[2]]))

            // Mapper sequence
            `QUIET_HELPER(1, mapper_phase, (u_dut.u_mapper.phase & (u_dut.u_mapper.phase - 10'd1)) == '0
                                           && u_dut.u_mapper.busy == (u_dut.u_mapper.phase != '0)
                                           && u_dut.u_mapper.pt_valid == (u_dut.u_mapper.phase[5:2] != '0)
                                           && u_dut.u_mapper.prod_valid == (u_dut.u_mapper.phase[6:3] != '0)
                                           && u_dut.u_mapper.mi_valid == (u_dut.u_mapper.phase[7:4] != '0))
            `QUIET_HELPER(1, mapper_retire, (!u_dut.u_mapper.th_retired || u_dut.u_mapper.phase == '0)
                                            && (!u_dut.u_mapper.last_retired || u_dut.u_mapper.th_retired))

            // Quantizer issue, items and record slots
            `QUIET_HELPER(4, quant_sizing, (!u_dut.u_quant.sizing || (active && u_dut.num_tones != 9'd0
                                                                      && (u_dut.u_quant.num_sb != 5'd0
                                                                          || u_dut.u_quant.size_acc == 10'd0)))
                                           && (!u_dut.u_quant.size_ok || u_dut.u_quant.num_sb != 5'd0)
                                           && !(u_dut.u_quant.sizing && u_dut.u_quant.size_ok))
            `QUIET_HELPER(4, quant_running, !u_dut.u_quant.running
                                            || (active && u_dut.u_pass.quant_started && u_dut.u_quant.size_ok
                                                && !u_dut.u_quant.drain_pend && !u_dut.quant_start))
            `QUIET_HELPER(4, quant_pending, !u_dut.u_quant.drain_pend || (active && u_dut.u_pass.quant_started))
            `QUIET_HELPER(4, quant_issue, !(u_dut.u_quant.issuing && u_dut.u_quant.waiting)
                                          && (!(u_dut.u_quant.issuing || u_dut.u_quant.waiting)
                                              || (u_dut.u_quant.running && u_dut.u_quant.iss_hyp <= final_hyp))
                                          && (!u_dut.u_quant.waiting || (u_dut.u_quant.next_wb && u_dut.u_quant.iss_sb == 5'd0))
                                          && (!u_dut.u_quant.issuing || u_dut.u_quant.next_wb
                                              || u_dut.u_quant.iss_sb < u_dut.u_quant.num_sb)
                                          && (!u_dut.u_quant.running || u_dut.u_quant.issuing || u_dut.u_quant.waiting
                                              || (u_dut.u_quant.iss_hyp == u_dut.num_hyp && u_dut.u_quant.next_wb))
                                          && (!u_dut.u_quant.running || !u_dut.u_quant.next_wb
                                              || u_dut.u_quant.iss_sb == 5'd0))
            `QUIET_HELPER(4, quant_idle, u_dut.u_quant.running || (quant_empty && !u_dut.u_quant.q_valid))
            `QUIET_HELPER(5, quant_items, item_ordered && item_formed)
            `QUIET_HELPER(4, quant_slots, 5'(u_dut.u_quant.alloc) == slots_held && u_dut.u_quant.alloc <= 2'd2)
            `QUIET_HELPER(4, quant_records, (u_dut.u_quant.rec_wr == u_dut.u_quant.rec_rd
                                             ? u_dut.u_quant.rec_full[0] == u_dut.u_quant.rec_full[1]
                                             : u_dut.u_quant.rec_full[u_dut.u_quant.rec_rd]
                                               && !u_dut.u_quant.rec_full[u_dut.u_quant.rec_wr])
                                            && (!u_dut.u_quant.rec_full[0] || u_dut.u_quant.records[0].hyp <= final_hyp)
                                            && (!u_dut.u_quant.rec_full[1] || u_dut.u_quant.records[1].hyp <= final_hyp)
                                            && (!u_dut.u_quant.rec_full[0] || u_dut.u_quant.records[0].hyp < u_dut.u_quant.iss_hyp)
                                            && (!u_dut.u_quant.rec_full[1] || u_dut.u_quant.records[1].hyp < u_dut.u_quant.iss_hyp)
                                            && (!(u_dut.u_quant.rec_full[0] && u_dut.u_quant.rec_full[1])
                                                || u_dut.u_quant.records[u_dut.u_quant.rec_rd].hyp
                                                   < u_dut.u_quant.records[!u_dut.u_quant.rec_rd].hyp))

            // The last report word leaves the quantizer after its final read
            `QUIET_HELPER(4, last_started, !((u_dut.u_quant.q_valid && u_dut.u_quant.q_last) || u_dut.u_quant.drain_done
                                             || last_in_fifo || (u_dut.u_egress.rpt_valid && u_dut.u_egress.rpt_last)
                                             || u_dut.u_egress.last_sent)
                                           || (u_dut.u_pass.quant_started && !u_dut.quant_start && u_dut.u_quant.size_ok
                                               && !u_dut.u_quant.sizing && !u_dut.u_quant.drain_pend))
            `QUIET_HELPER(4, egress_count, u_dut.u_egress.count <= 4'd8
                                           && u_dut.u_egress.write_ptr - u_dut.u_egress.read_ptr == u_dut.u_egress.count[2:0])
            `QUIET_HELPER(4, last_newest, !last_early && !(last_in_fifo && u_dut.u_egress.rpt_valid && u_dut.u_egress.rpt_last))
            `QUIET_HELPER(4, last_word, !(u_dut.u_quant.q_valid && u_dut.u_quant.q_last)
                                        || (quant_drained && u_dut.u_quant.running && !u_dut.u_quant.drain_done))
            `QUIET_HELPER(4, last_done, !u_dut.u_quant.drain_done
                                        || (quant_drained && !u_dut.u_quant.q_valid && u_dut.u_quant.running))
            `QUIET_HELPER(4, last_fifo, !last_in_fifo || (quant_drained && !u_dut.u_quant.q_valid
                                                          && (u_dut.u_quant.drain_done || !u_dut.u_quant.running)))
            `QUIET_HELPER(4, last_port, !(u_dut.u_egress.rpt_valid && u_dut.u_egress.rpt_last)
                                        || (quant_drained && !u_dut.u_quant.q_valid && u_dut.u_egress.count == 4'd0
                                            && !u_dut.u_quant.running && !u_dut.u_quant.drain_done))
            `QUIET_HELPER(4, last_sent, !u_dut.u_egress.last_sent
                                        || (quant_drained && !u_dut.u_quant.q_valid && !u_dut.u_quant.running
                                            && !u_dut.u_quant.drain_done && u_dut.u_egress.count == 4'd0
                                            && !u_dut.u_egress.rpt_valid))

            // Units are empty between passes and while a pass is set up
            `QUIET_HELPER(1, idle_clean, !(idle && !u_dut.flush || setup)
                                         || (ring_clean && gram_clean && factor_clean && sinr_clean
                                             && mapper_clean && quant_clean && egress_clean))
        end
    end

endmodule
