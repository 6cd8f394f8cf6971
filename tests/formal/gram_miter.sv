// ----------------------------------------------------------------------------
// gram_miter.sv
// Gram former against the off_done variant, shared ring
// ----------------------------------------------------------------------------

module gram_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,
    input  logic         pass_start,
    input  logic [8:0]   num_tones,
    input  logic [3:0]   num_hyp,
    input  logic [4:0]   sb_size,
    input  logic [2:0]   wr_en,
    input  logic [127:0] wr_data,
    input  logic         wr_commit,
    input  logic         void_write,
    input  logic [23:0]  cfg_sigma2,
    input  logic [191:0] cfg_hyp,
`ifdef GRAM_FACTOR
    input  logic         variant_ready,
`endif
    input  logic         g_ready
);

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    // Both copies power up in the same free state, and the first cycle is a reset
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    // ------------------------------------------------------------------------
    // Channel ring, read by the reference copy
    // ------------------------------------------------------------------------

    logic         rd_req;
    logic         rd_avail;
    logic         rd_valid;
    logic [383:0] rd_data;
    logic [10:0]  rd_tag;
    logic [2:0]   wr_busy;
    logic         ring_full;

    ch_buffer u_ch_buffer (
        .clk        (clk),
        .rst        (rst),
        .flush      (flush),
        .pass_start (pass_start),
        .num_tones  (num_tones),
        .num_hyp    (num_hyp),
        .sb_size    (sb_size),
        .wr_en      (wr_en),
        .wr_data    (wr_data),
        .wr_commit  (wr_commit),
        .void_write (void_write),
        .wr_busy    (wr_busy),
        .ring_full  (ring_full),
        .rd_req     (rd_req),
        .rd_avail   (rd_avail),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .rd_tag     (rd_tag)
    );

    // ------------------------------------------------------------------------
    // Both copies
    // ------------------------------------------------------------------------

    logic         g_valid  [2];
    logic [71:0]  g_diag   [2];
    logic [107:0] g_off_re [2];
    logic [107:0] g_off_im [2];
    logic [4:0]   g_shift  [2];
    logic [10:0]  g_tag    [2];
    logic         other_rd_req;

    gram_former u_reference (
        .clk           (clk),
        .rst           (rst | flush),
        .pass_start    (pass_start),
        .cfg_sigma2    (cfg_sigma2),
        .cfg_hyp       (cfg_hyp),
        .ring_nonempty (rd_avail),
        .rd_req        (rd_req),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_tag        (rd_tag),
        .g_valid       (g_valid[0]),
        .g_ready       (g_ready),
        .g_diag        (g_diag[0]),
        .g_off_re      (g_off_re[0]),
        .g_off_im      (g_off_im[0]),
        .g_shift       (g_shift[0]),
        .g_tag         (g_tag[0])
    );

    gram_former_off_done u_variant (
        .clk           (clk),
        .rst           (rst | flush),
        .pass_start    (pass_start),
        .cfg_sigma2    (cfg_sigma2),
        .cfg_hyp       (cfg_hyp),
        .ring_nonempty (rd_avail),
        .rd_req        (other_rd_req),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_tag        (rd_tag),
        .g_valid       (g_valid[1]),
`ifdef GRAM_FACTOR
        .g_ready       (variant_ready),
`else
        .g_ready       (g_ready),
`endif
        .g_diag        (g_diag[1]),
        .g_off_re      (g_off_re[1]),
        .g_off_im      (g_off_im[1]),
        .g_shift       (g_shift[1]),
        .g_tag         (g_tag[1])
    );

    // ------------------------------------------------------------------------
    // Register correspondence
    // ------------------------------------------------------------------------

    // Every register but the off-diagonal banks and write_valid is the same in both copies.
    // These are proved with the outputs, and assumed only at power-up.
`define SAME(path) (u_reference.path == u_variant.path)

    logic same_control;
    logic same_lanes;
    logic same_rounders;
    logic same_write;
    logic same_banks;

    assign same_control = `SAME(rd_req) && `SAME(request_age) && `SAME(reserved) && `SAME(column)
                          && `SAME(busy) && `SAME(step) && `SAME(fill_bank) && `SAME(lane_bank)
                          && `SAME(diag_hold) && `SAME(shift_bank) && `SAME(shift_go)
                          && `SAME(diag_go) && `SAME(diag_bank) && `SAME(read_bank)
                          && `SAME(bank_full) && `SAME(bank_tag) && `SAME(bank_rank)
                          && `SAME(bank_shift) && `SAME(bank_diag);

    logic [1:0] lane_same;
    logic [1:0] round_same;

    for (genvar l = 0; l < 2; l++) begin : lane_check
        assign lane_same[l] =
            `SAME(lanes[l].u_lane.x) && `SAME(lanes[l].u_lane.y) && `SAME(lanes[l].u_lane.extra)
            && `SAME(lanes[l].u_lane.op_reg_valid) && `SAME(lanes[l].u_lane.op_reg_square)
            && `SAME(lanes[l].u_lane.op_reg_first) && `SAME(lanes[l].u_lane.op_reg_last)
            && `SAME(lanes[l].u_lane.op_reg_target) && `SAME(lanes[l].u_lane.op_reg_bank)
            && `SAME(lanes[l].u_lane.part_re) && `SAME(lanes[l].u_lane.part_im)
            && `SAME(lanes[l].u_lane.part_valid) && `SAME(lanes[l].u_lane.part_square)
            && `SAME(lanes[l].u_lane.part_first) && `SAME(lanes[l].u_lane.part_last)
            && `SAME(lanes[l].u_lane.part_target) && `SAME(lanes[l].u_lane.part_bank)
            && `SAME(lanes[l].u_lane.acc_re) && `SAME(lanes[l].u_lane.acc_im)
            && `SAME(lanes[l].u_lane.acc_valid) && `SAME(lanes[l].u_lane.acc_square)
            && `SAME(lanes[l].u_lane.acc_last) && `SAME(lanes[l].u_lane.acc_target)
            && `SAME(lanes[l].u_lane.acc_bank) && `SAME(lanes[l].u_lane.sum_re)
            && `SAME(lanes[l].u_lane.sum_im) && `SAME(lanes[l].u_lane.sum_valid)
            && `SAME(lanes[l].u_lane.sum_square) && `SAME(lanes[l].u_lane.sum_target)
            && `SAME(lanes[l].u_lane.sum_bank);

        assign round_same[l] =
            `SAME(rounders[l].u_round_re.kept) && `SAME(rounders[l].u_round_re.round_up)
            && `SAME(rounders[l].u_round_re.negative) && `SAME(rounders[l].u_round_re.high_zero)
            && `SAME(rounders[l].u_round_re.high_ones) && `SAME(rounders[l].u_round_re.low_ones)
            && `SAME(rounders[l].u_round_re.diagonal_reg)
            && `SAME(rounders[l].u_round_im.kept) && `SAME(rounders[l].u_round_im.round_up)
            && `SAME(rounders[l].u_round_im.negative) && `SAME(rounders[l].u_round_im.high_zero)
            && `SAME(rounders[l].u_round_im.high_ones) && `SAME(rounders[l].u_round_im.low_ones)
            && `SAME(rounders[l].u_round_im.diagonal_reg);
    end

    assign same_lanes    = &lane_same;
    assign same_rounders = &round_same;

    // The variant writes once more after each diagonal sum that meets no diag_go
    assign same_write = `SAME(write_diag) && `SAME(write_target) && `SAME(write_bank)
                        && u_variant.write_valid == (u_reference.write_valid
                                                     || u_reference.u_off_done_check.extra_write);

    // An entry pair differs only while the checker holds it stale
    always_comb begin
        same_banks = 1'b1;
        for (int b = 0; b < 2; b++) begin
            for (int t = 0; t < 3; t++) begin
                if (!u_reference.u_off_done_check.stale[b][t]) begin
                    same_banks = same_banks
                        && `SAME(bank_re[b][t]) && `SAME(bank_re[b][3+t])
                        && `SAME(bank_im[b][t]) && `SAME(bank_im[b][3+t]);
                end
            end
        end
    end

    // The ring answers each request two cycles later, and a request is in flight only near
    // the end of a TH. These make the Gram former's own interface assertions inductive.
    logic ring_link;

    assign ring_link = u_ch_buffer.access_valid == u_reference.request_age[0]
                       && u_ch_buffer.rd_valid == u_reference.request_age[1]
                       && (!u_reference.rd_req || !u_ch_buffer.empty)
                       && (!u_reference.rd_req || !u_reference.busy || u_reference.step >= 4'd13)
                       && (!u_reference.request_age[0] || !u_reference.busy || u_reference.step >= 4'd14)
                       && (!u_reference.request_age[1] || !u_reference.busy || u_reference.step == 4'd15);

`ifdef WRONG_ALL_BANKS
    // Deliberately wrong: the off-diagonal banks are the same in every cycle
    logic same_all_banks;

    assign same_all_banks = `SAME(bank_re) && `SAME(bank_im);
`endif

    always_comb begin
        if (!started) begin
            assume (rst);
            assume (same_control && same_lanes && same_rounders && same_write && same_banks);
            assume (u_reference.u_off_done_check.stale == '0);
        end else begin
`ifdef WRONG_ALL_BANKS
            assert (same_all_banks);
`else
            assert (same_control);
            assert (same_lanes);
            assert (same_rounders);
            assert (same_write);
            assert (same_banks);
            assert (ring_link);
`endif
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // The off-diagonal words are compared while the bundle is valid, and the rest in every cycle
`ifndef WRONG_ALL_BANKS
    always_comb begin
        assert (other_rd_req == rd_req);
        assert (g_valid[1] == g_valid[0]);
        assert (g_tag[1] == g_tag[0]);
        assert (g_shift[1] == g_shift[0]);
        assert (g_diag[1] == g_diag[0]);
        if (g_valid[0]) begin
            assert (g_off_re[1] == g_off_re[0]);
            assert (g_off_im[1] == g_off_im[0]);
        end
    end
`endif

endmodule
