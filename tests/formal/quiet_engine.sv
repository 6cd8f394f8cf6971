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

    // Report words marked last, from the quantizer output to the port
    logic       last_in_fifo;
    logic [2:0] fifo_slot;

    always_comb begin
        last_in_fifo = 1'b0;
        for (int i = 0; i < 8; i++) begin
            fifo_slot = u_dut.u_egress.read_ptr + 3'(i);
            if (4'(i) < u_dut.u_egress.count && u_dut.u_egress.fifo_word[fifo_slot][32])
                last_in_fifo = 1'b1;
        end
    end

    logic quant_drained;

    assign quant_drained = !u_dut.u_quant.drain_pend && !u_dut.u_quant.issuing && !u_dut.u_quant.waiting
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

    always_comb begin
        if (reset_done) begin
`ifdef WRONG_QUIET
            // Deliberately wrong: the flush is left out of the gate enable
            quiet_no_flush : assert (u_dut.pass_busy || u_dut.rst || quiet);
`else
            quiet_gate_closed : assert (u_dut.u_cg_mapper.open || quiet);
`endif

            // Pass control
            busy_state  : assert (u_dut.pass_busy == !idle);
            run_state   : assert (u_dut.pass_run == (state == 3'd3));
            start_state : assert (!u_dut.pass_start || state == 3'd3);
            flush_state : assert (!u_dut.flush || idle);
            state_range : assert (state <= 3'd4);
            setup_range : assert (!running || (u_dut.num_hyp != 4'd0 && u_dut.num_hyp <= 4'd12
                                               && u_dut.num_tones != 9'd0
                                               && u_dut.u_pass.num_th == 13'(u_dut.num_tones) * 13'(u_dut.num_hyp)));

            // Ingress writes one ring entry per TH index and stops at the last
            entry_window  : assert (!entry || settled);
            entry_setup   : assert (!setup || (entered == 14'd0 && u_dut.u_pass.retired_count == 13'd0
                                                   && !u_dut.u_pass.quant_started && !u_dut.quant_start));
            entry_index   : assert (!settled || entered == ingress_index);
            entry_next    : assert (!settled || ingress_next == ingress_index + 14'd1);
            entry_hyp     : assert (!settled || (u_dut.u_ingress.cur_hyp < u_dut.num_hyp
                                                     && u_dut.u_ingress.next_hyp < u_dut.num_hyp));
            entry_done    : assert (!settled || u_dut.u_ingress.done == (entered == 14'(u_dut.u_pass.num_th)));
            entry_limit   : assert (!running || entered <= 14'(u_dut.u_pass.num_th));
            entry_finish  : assert (!u_dut.u_ingress.done
                                    || (!u_dut.u_ingress.s1_valid && u_dut.u_ingress.skid_count == 2'd0
                                        && !u_dut.u_ingress.ready && !u_dut.u_ingress.frame_ok));
            entry_parked  : assert (u_dut.unit_clear || settled || u_dut.u_ingress.done
                                    || (!u_dut.u_ingress.s1_valid && u_dut.u_ingress.skid_count == 2'd0
                                        && !u_dut.u_ingress.ready && !u_dut.u_ingress.frame_ok));
            entry_drain   : assert (state != 3'd4 || u_dut.u_ingress.done);
            entry_final   : assert (!(settled && u_dut.u_ingress.frame_ok)
                                    || u_dut.u_ingress.final_seen == u_dut.u_ingress.cur_is_last);
            entry_first   : assert (!(settled && u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd0
                                      && u_dut.u_ingress.s1_tag_ok && !u_dut.u_ingress.s1_last
                                      && tag_index == 14'(u_dut.u_pass.num_th) - 14'd1)
                                    || u_dut.u_ingress.final_seen);
            entry_stop    : assert (!(settled && u_dut.u_ingress.final_seen)
                                    || ((!(u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd2
                                           && u_dut.u_ingress.s1_last)
                                         && !(u_dut.u_ingress.skid_count != 2'd0 && u_dut.u_ingress.head_last
                                              && u_dut.u_ingress.frame_pos == 2'd2)
                                         && !(u_dut.u_ingress.skid_count == 2'd2 && u_dut.u_ingress.tail_last
                                              && !u_dut.u_ingress.head_last && u_dut.u_ingress.frame_pos == 2'd1))
                                        || u_dut.u_ingress.stop));
            entry_frame   : assert (!u_dut.u_ingress.frame_ok
                                    || (u_dut.u_ingress.s1_valid ? (u_dut.u_ingress.s1_pos == 2'd1 || u_dut.u_ingress.s1_pos == 2'd2)
                                                                 : (u_dut.u_ingress.frame_pos == 2'd1
                                                                    || u_dut.u_ingress.frame_pos == 2'd2)));
            entry_room    : assert (!u_dut.u_ingress.frame_ok || !u_dut.u_ch_buffer.ring_full);
            entry_skid    : assert (u_dut.u_ingress.skid_count <= 2'd2);
            entry_tag     : assert (!(settled && u_dut.u_ingress.s1_valid && u_dut.u_ingress.s1_pos == 2'd0
                                      && u_dut.u_ingress.s1_tag_ok)
                                    || (u_dut.u_ingress.s1_tone < u_dut.num_tones
                                        && u_dut.u_ingress.s1_hyp < u_dut.num_hyp
                                        && tag_index >= ingress_index
                                        && u_dut.u_ingress.s1_gap == (tag_index != ingress_index)));
            entry_copies  : assert (!settled || (u_dut.u_ingress.tones_m1 == u_dut.num_tones - 9'd1
                                                 && u_dut.u_ingress.hyp_m1 == u_dut.num_hyp - 4'd1));

            // Every TH entered is in exactly one unit or counted as retired
            flow_balance  : assert (idle || entered == in_flight + 14'(u_dut.u_pass.retired_count));
            credit_range  : assert (u_dut.u_fstore.credits <= 4'd8);
            sinr_shared_used : assert (!sinr_shared || (u_dut.u_sinr.used != 2'd0 && u_dut.u_fstore.s_valid));
            ring_empty    : assert (u_dut.u_ch_buffer.empty == (u_dut.u_ch_buffer.count == 9'd0));
            ring_full     : assert (u_dut.u_ch_buffer.ring_full == (u_dut.u_ch_buffer.count == 9'd256));
            ring_range    : assert (u_dut.u_ch_buffer.count <= 9'd256);
            ring_request  : assert (!u_dut.u_gram.rd_req || !u_dut.u_ch_buffer.empty);
            drain_count   : assert (!running || !u_dut.u_pass.quant_started
                                    || (14'(u_dut.u_pass.retired_count) == 14'(u_dut.u_pass.num_th)
                                        && entered == 14'(u_dut.u_pass.num_th) && in_flight == 14'd0));
            drain_before  : assert (!running || u_dut.u_pass.quant_started || (quant_clean && egress_clean));

            // Ring and Gram former request
            ring_pointers : assert (9'(8'(u_dut.u_ch_buffer.write_ptr - u_dut.u_ch_buffer.read_ptr))
                                    == (u_dut.u_ch_buffer.count & 9'hFF));
            ring_access   : assert (u_dut.u_ch_buffer.access_valid == u_dut.u_gram.request_age[0]);
            ring_word     : assert (u_dut.u_ch_buffer.rd_valid == u_dut.u_gram.request_age[1]);
            gram_request  : assert (2'(u_dut.u_gram.rd_req) + 2'(u_dut.u_gram.request_age[0])
                                    + 2'(u_dut.u_gram.request_age[1]) <= 2'd1);
            gram_reserved : assert (u_dut.u_gram.reserved <= 2'd2
                                    && (!u_dut.u_gram.rd_req || u_dut.u_gram.reserved <= 2'd1));
            gram_step     : assert ((!u_dut.u_gram.rd_req || !u_dut.u_gram.busy || u_dut.u_gram.step >= 4'd13)
                                    && (!u_dut.u_gram.request_age[0] || !u_dut.u_gram.busy
                                        || u_dut.u_gram.step >= 4'd14)
                                    && (!u_dut.u_gram.request_age[1] || !u_dut.u_gram.busy
                                        || u_dut.u_gram.step == 4'd15));

            gram_count    : assert (3'(u_dut.u_gram.reserved) == 3'(u_dut.u_gram.request_age[0])
                                    + 3'(u_dut.u_gram.request_age[1]) + 3'(filling[0]) + 3'(filling[1])
                                    + 3'(u_dut.u_gram.bank_full[0]) + 3'(u_dut.u_gram.bank_full[1]));
            gram_order_ok : assert (gram_order);
            gram_timed    : assert (gram_timing && issue_age != 5'd0
                                    && (!u_dut.u_gram.busy || issue_age > 5'(u_dut.u_gram.step)));
            gram_tail     : assert (!filling[!u_dut.u_gram.lane_bank] || (u_dut.u_gram.busy && issue_age <= 5'd5));
            gram_present  : assert ((!filling[0] || stage_present[0]) && (!filling[1] || stage_present[1]));
            gram_rotation : assert ((u_dut.u_gram.read_bank ^ u_dut.u_gram.fill_bank) == (occupied[0] ^ occupied[1])
                                    && (occupied == 2'b00 || occupied[u_dut.u_gram.read_bank])
                                    && (!u_dut.u_gram.bank_full[!u_dut.u_gram.read_bank]
                                        || u_dut.u_gram.bank_full[u_dut.u_gram.read_bank])
                                    && (!(u_dut.u_gram.rd_req || u_dut.u_gram.request_age != 2'b00)
                                        || !occupied[u_dut.u_gram.fill_bank]));
            gram_banks    : assert (!(filling[0] && u_dut.u_gram.bank_full[0])
                                    && !(filling[1] && u_dut.u_gram.bank_full[1]));
            gram_fill     : assert ((!u_dut.u_gram.busy || filling[u_dut.u_gram.lane_bank])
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
                                    && (!u_dut.u_gram.write_valid || filling[u_dut.u_gram.write_bank]));

            // Factor loop and store
            factor_out    : assert (u_dut.u_factor.f_valid
                                    == (u_dut.u_factor.frame_valid[3] && u_dut.u_factor.phase == 4'd7));
            factor_credit : assert (in_factor == in_loop + in_store);
            store_depth   : assert (store_words <= 4'd8);
            store_read    : assert (!u_dut.u_fstore.read_pending || !u_dut.u_fstore.s_valid);

            // SINR entries
            sinr_range    : assert (u_dut.u_sinr.write_entry <= 2'd2 && u_dut.u_sinr.read_entry <= 2'd2);
            sinr_used     : assert (u_dut.u_sinr.used == 2'd3 ? u_dut.u_sinr.write_entry == u_dut.u_sinr.read_entry
                                                           : u_dut.u_sinr.used == sinr_count);
            sinr_done     : assert ((!u_dut.u_sinr.entry_done[0] || sinr_occupied[0])
                                    && (!u_dut.u_sinr.entry_done[1] || sinr_occupied[1])
                                    && (!u_dut.u_sinr.entry_done[2] || sinr_occupied[2]));
            sinr_slots    : assert ((!u_dut.u_sinr.live[0]
                                     || u_dut.u_sinr.slot_entry[0] == back3(u_dut.u_sinr.write_entry, 2'd1))
                                    && (!u_dut.u_sinr.live[1]
                                        || u_dut.u_sinr.slot_entry[1] == back3(u_dut.u_sinr.write_entry,
                                               2'(u_dut.u_sinr.live[0]) + 2'd1))
                                    && (!u_dut.u_sinr.live[2]
                                        || u_dut.u_sinr.slot_entry[2] == back3(u_dut.u_sinr.write_entry,
                                               2'(u_dut.u_sinr.live[0]) + 2'(u_dut.u_sinr.live[1]) + 2'd1)));
            sinr_live     : assert ((!u_dut.u_sinr.live[0] || sinr_occupied[u_dut.u_sinr.slot_entry[0]])
                                    && (!u_dut.u_sinr.live[1] || sinr_occupied[u_dut.u_sinr.slot_entry[1]])
                                    && (!u_dut.u_sinr.live[2] || u_dut.u_sinr.phase > 4'd11
                                        || sinr_occupied[u_dut.u_sinr.slot_entry[2]]));

            sinr_pending  : assert ((!u_dut.u_sinr.live[0] || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[0]])
                                    && (!u_dut.u_sinr.live[1] || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[1]])
                                    && (!u_dut.u_sinr.live[2] || u_dut.u_sinr.phase > 4'd11
                                        || !u_dut.u_sinr.entry_done[u_dut.u_sinr.slot_entry[2]]));

            // Mapper sequence
            mapper_phase  : assert ((u_dut.u_mapper.phase & (u_dut.u_mapper.phase - 10'd1)) == '0
                                    && u_dut.u_mapper.busy == (u_dut.u_mapper.phase != '0)
                                    && u_dut.u_mapper.pt_valid == (u_dut.u_mapper.phase[5:2] != '0)
                                    && u_dut.u_mapper.prod_valid == (u_dut.u_mapper.phase[6:3] != '0)
                                    && u_dut.u_mapper.mi_valid == (u_dut.u_mapper.phase[7:4] != '0));
            mapper_retire : assert ((!u_dut.u_mapper.th_retired || u_dut.u_mapper.phase == '0)
                                    && (!u_dut.u_mapper.last_retired || u_dut.u_mapper.th_retired));

            // The last report word leaves the quantizer after its final read
            last_word     : assert (!(u_dut.u_quant.q_valid && u_dut.u_quant.q_last) || quant_drained);
            last_done     : assert (!u_dut.u_quant.drain_done || (quant_drained && !u_dut.u_quant.q_valid));
            last_fifo     : assert (!last_in_fifo || (quant_drained && !u_dut.u_quant.q_valid));
            last_port     : assert (!(u_dut.u_egress.rpt_valid && u_dut.u_egress.rpt_last)
                                    || (quant_drained && !u_dut.u_quant.q_valid && u_dut.u_egress.count == 4'd0));
            last_sent     : assert (!u_dut.u_egress.last_sent
                                    || (quant_drained && !u_dut.u_quant.q_valid && !u_dut.u_quant.running
                                        && !u_dut.u_quant.drain_done && u_dut.u_egress.count == 4'd0
                                        && !u_dut.u_egress.rpt_valid));

            // Units are empty between passes and while a pass is set up
            idle_clean    : assert (!(idle && !u_dut.flush || setup)
                                    || (ring_clean && gram_clean && factor_clean && sinr_clean
                                        && mapper_clean && quant_clean && egress_clean));
        end
    end

endmodule
