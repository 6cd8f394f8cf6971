// ----------------------------------------------------------------------------
// cqi_engine.sv
// 4x4 MIMO channel-quality engine, top level
// ----------------------------------------------------------------------------

module cqi_engine #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctl_clk,
    input  logic         ctl_rst_n,

    // Channel stream
    input  logic [127:0] ch_tdata,
    input  logic [15:0]  ch_tuser,
    input  logic         ch_tlast,
    input  logic         ch_tvalid,
    output logic         ch_tready,

    // Report stream
    output logic [31:0]  rpt_data,
    output logic         rpt_last,
    output logic         rpt_valid,
    input  logic         rpt_ready,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_irq,

    // Scan, stitched after synthesis
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst;
    logic ctl_rst;

    reset_sync u_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    reset_sync u_ctl_rst_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n),
        .rst   (ctl_rst)
    );

    // ------------------------------------------------------------------------
    // Register port and pass control
    // ------------------------------------------------------------------------

    logic [8:0]   cfg_num_tones;
    logic [3:0]   cfg_num_hyp;
    logic [4:0]   cfg_sb_size;
    logic [23:0]  cfg_sigma2;
    logic [239:0] cfg_thresh;
    logic [191:0] cfg_hyp;
    logic         start_req;
    logic         abort_toggle;

    logic         start_ack;
    logic         pass_busy;
    logic         done_toggle;
    logic         captured_toggle;
    logic         frame_err_toggle;
    logic         tag_err_toggle;
    logic         setup_err_toggle;
    logic         aborted_toggle;
    logic [11:0]  done_drop_count;
    logic [7:0]   done_pass_count;
    logic [7:0]   pass_seq;

    logic         pass_start;
    logic         pass_run;
    logic         quant_start;
    logic         flush;
    logic [8:0]   num_tones;
    logic [3:0]   num_hyp;
    logic [4:0]   sb_size;
    logic [23:0]  sigma2;
    logic [239:0] thresh;
    logic [191:0] hyp_cfg;
    logic [11:0]  drop_count;

    logic         ingress_done;
    logic [12:0]  ingress_drop_count;
    logic         frame_err;
    logic         tag_err;
    logic         th_retired;
    logic         last_sent;
    logic         egress_empty;

    reg_port u_regs (
        .ctl_clk          (ctl_clk),
        .ctl_rst          (ctl_rst),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_irq          (reg_irq),
        .cfg_num_tones    (cfg_num_tones),
        .cfg_num_hyp      (cfg_num_hyp),
        .cfg_sb_size      (cfg_sb_size),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_thresh       (cfg_thresh),
        .cfg_hyp          (cfg_hyp),
        .start_req        (start_req),
        .abort_toggle     (abort_toggle),
        .pass_rst         (rst),
        .start_ack        (start_ack),
        .pass_busy        (pass_busy),
        .done_toggle      (done_toggle),
        .captured_toggle  (captured_toggle),
        .frame_err_toggle (frame_err_toggle),
        .tag_err_toggle   (tag_err_toggle),
        .setup_err_toggle (setup_err_toggle),
        .aborted_toggle   (aborted_toggle),
        .done_drop_count  (done_drop_count),
        .done_pass_count  (done_pass_count)
    );

    pass_ctrl u_pass (
        .clk                (clk),
        .rst                (rst),
        .ctl_rst            (ctl_rst),
        .start_req          (start_req),
        .abort_toggle       (abort_toggle),
        .cfg_num_tones      (cfg_num_tones),
        .cfg_num_hyp        (cfg_num_hyp),
        .cfg_sb_size        (cfg_sb_size),
        .cfg_sigma2         (cfg_sigma2),
        .cfg_thresh         (cfg_thresh),
        .cfg_hyp            (cfg_hyp),
        .start_ack          (start_ack),
        .pass_busy          (pass_busy),
        .done_toggle        (done_toggle),
        .captured_toggle    (captured_toggle),
        .frame_err_toggle   (frame_err_toggle),
        .tag_err_toggle     (tag_err_toggle),
        .setup_err_toggle   (setup_err_toggle),
        .aborted_toggle     (aborted_toggle),
        .done_drop_count    (done_drop_count),
        .done_pass_count    (done_pass_count),
        .ingress_done       (ingress_done),
        .ingress_drop_count (ingress_drop_count),
        .frame_err          (frame_err),
        .tag_err            (tag_err),
        .th_retired         (th_retired),
        .rpt_last_sent      (last_sent),
        .egress_empty       (egress_empty),
        .pass_start         (pass_start),
        .pass_run           (pass_run),
        .quant_start        (quant_start),
        .flush              (flush),
        .pass_seq           (pass_seq),
        .num_tones          (num_tones),
        .num_hyp            (num_hyp),
        .sb_size            (sb_size),
        .sigma2             (sigma2),
        .thresh             (thresh),
        .hyp_cfg            (hyp_cfg),
        .drop_count         (drop_count)
    );

    // ------------------------------------------------------------------------
    // Unit clocks
    // ------------------------------------------------------------------------

    // Units without a flush input take it as part of their reset. Every gate
    // opens for a pass and is forced open while that reset is asserted.
    logic unit_clear;
    logic gram_clk;
    logic factor_clk;
    logic sinr_clk;
    logic mapper_clk;
    logic quant_clk;

    assign unit_clear = rst | flush;

    clock_gate u_cg_gram (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .force_open  (unit_clear),
        .gated_clk   (gram_clk)
    );

    clock_gate u_cg_factor (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .force_open  (unit_clear),
        .gated_clk   (factor_clk)
    );

    clock_gate u_cg_sinr (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .force_open  (unit_clear),
        .gated_clk   (sinr_clk)
    );

    clock_gate u_cg_mapper (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .force_open  (unit_clear),
        .gated_clk   (mapper_clk)
    );

    clock_gate u_cg_quant (
        .clk         (clk),
        .enable      (pass_busy),
        .test_enable (scan_en),
        .force_open  (unit_clear),
        .gated_clk   (quant_clk)
    );

    // ------------------------------------------------------------------------
    // Channel ingress and ring
    // ------------------------------------------------------------------------

    logic [2:0]   ring_wr_en;
    logic [127:0] ring_wr_data;
    logic         ring_wr_commit;
    logic         ring_void_write;
    logic [2:0]   ring_wr_busy;
    logic         ring_full;
    logic         ring_rd_req;
    logic         ring_rd_avail;
    logic         ring_rd_valid;
    logic [383:0] ring_rd_data;
    logic [10:0]  ring_rd_tag;

    ch_ingress u_ingress (
        .clk          (clk),
        .rst          (rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .ch_tdata     (ch_tdata),
        .ch_tuser     (ch_tuser),
        .ch_tlast     (ch_tlast),
        .ch_tvalid    (ch_tvalid),
        .ch_tready    (ch_tready),
        .pass_start   (pass_start),
        .pass_run     (pass_run),
        .num_tones    (num_tones),
        .num_hyp      (num_hyp),
        .ingress_done (ingress_done),
        .frame_err    (frame_err),
        .tag_err      (tag_err),
        .drop_count   (ingress_drop_count),
        .wr_busy      (ring_wr_busy),
        .ring_full    (ring_full),
        .wr_en        (ring_wr_en),
        .wr_data      (ring_wr_data),
        .wr_commit    (ring_wr_commit),
        .void_write   (ring_void_write)
    );

    ch_buffer u_ch_buffer (
        .clk        (gram_clk),
        .rst        (rst),
        .flush      (flush),
        .pass_start (pass_start),
        .num_tones  (num_tones),
        .num_hyp    (num_hyp),
        .sb_size    (sb_size),
        .wr_en      (ring_wr_en),
        .wr_data    (ring_wr_data),
        .wr_commit  (ring_wr_commit),
        .void_write (ring_void_write),
        .wr_busy    (ring_wr_busy),
        .ring_full  (ring_full),
        .rd_req     (ring_rd_req),
        .rd_avail   (ring_rd_avail),
        .rd_valid   (ring_rd_valid),
        .rd_data    (ring_rd_data),
        .rd_tag     (ring_rd_tag)
    );

    // ------------------------------------------------------------------------
    // Gram former and factor loop
    // ------------------------------------------------------------------------

    logic         g_valid;
    logic         g_ready;
    logic [71:0]  g_diag;
    logic [107:0] g_off_re;
    logic [107:0] g_off_im;
    logic [4:0]   g_shift;
    logic [10:0]  g_tag;

    gram_former #(
        .LANES (LANES)
    ) u_gram (
        .clk           (gram_clk),
        .rst           (unit_clear),
        .pass_start    (pass_start),
        .cfg_sigma2    (sigma2),
        .cfg_hyp       (hyp_cfg),
        .ring_nonempty (ring_rd_avail),
        .rd_req        (ring_rd_req),
        .rd_valid      (ring_rd_valid),
        .rd_data       (ring_rd_data),
        .rd_tag        (ring_rd_tag),
        .g_valid       (g_valid),
        .g_ready       (g_ready),
        .g_diag        (g_diag),
        .g_off_re      (g_off_re),
        .g_off_im      (g_off_im),
        .g_shift       (g_shift),
        .g_tag         (g_tag)
    );

    logic         credit_ok;
    logic         credit_take;
    logic         f_valid;
    logic [95:0]  f_l_re;
    logic [95:0]  f_l_im;
    logic [63:0]  f_r;
    logic [10:0]  f_tag;

    factor_unit #(
        .LANES (LANES)
    ) u_factor (
        .clk         (factor_clk),
        .rst         (unit_clear),
        .g_valid     (g_valid),
        .g_ready     (g_ready),
        .g_diag      (g_diag),
        .g_off_re    (g_off_re),
        .g_off_im    (g_off_im),
        .g_shift     (g_shift),
        .g_tag       (g_tag),
        .credit_ok   (credit_ok),
        .credit_take (credit_take),
        .f_valid     (f_valid),
        .f_l_re      (f_l_re),
        .f_l_im      (f_l_im),
        .f_r         (f_r),
        .f_tag       (f_tag),
        /* verilator lint_off PINCONNECTEMPTY */
        .busy        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    logic         s_valid;
    logic         s_ready;
    logic [95:0]  s_l_re;
    logic [95:0]  s_l_im;
    logic [63:0]  s_r;
    logic [10:0]  s_tag;

    factor_store u_fstore (
        .clk         (factor_clk),
        .rst         (unit_clear),
        .f_valid     (f_valid),
        .f_l_re      (f_l_re),
        .f_l_im      (f_l_im),
        .f_r         (f_r),
        .f_tag       (f_tag),
        .credit_ok   (credit_ok),
        .credit_take (credit_take),
        .s_valid     (s_valid),
        .s_ready     (s_ready),
        .s_l_re      (s_l_re),
        .s_l_im      (s_l_im),
        .s_r         (s_r),
        .s_tag       (s_tag)
    );

    // ------------------------------------------------------------------------
    // SINR, mapper and MI store
    // ------------------------------------------------------------------------

    logic         t_valid;
    logic         t_ready;
    logic [55:0]  t_val;
    logic [10:0]  t_tag;

    sinr_unit u_sinr (
        .clk        (sinr_clk),
        .rst        (unit_clear),
        .cfg_hyp    (hyp_cfg),
        .cfg_sigma2 (sigma2),
        .s_valid    (s_valid),
        .s_ready    (s_ready),
        .s_l_re     (s_l_re),
        .s_l_im     (s_l_im),
        .s_r        (s_r),
        .s_tag      (s_tag),
        .t_valid    (t_valid),
        .t_ready    (t_ready),
        .t_val      (t_val),
        .t_tag      (t_tag)
    );

    logic         map_rd;
    logic         map_we;
    logic [7:0]   map_addr;
    logic [63:0]  map_wdata;
    logic [63:0]  mi_rdata;
    logic [767:0] wb_sum;
    logic         quant_rd;
    logic [7:0]   quant_addr;
    logic         quant_grant;

    mi_mapper u_mapper (
        .clk          (mapper_clk),
        .rst          (unit_clear),
        .pass_start   (pass_start),
        .cfg_hyp      (hyp_cfg),
        .t_valid      (t_valid),
        .t_ready      (t_ready),
        .t_val        (t_val),
        .t_tag        (t_tag),
        .store_rd     (map_rd),
        .store_we     (map_we),
        .store_addr   (map_addr),
        .store_wdata  (map_wdata),
        .store_rdata  (mi_rdata),
        .wb_sum       (wb_sum),
        .th_retired   (th_retired),
        /* verilator lint_off PINCONNECTEMPTY */
        .last_retired ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    mi_store u_mistore (
        .clk         (mapper_clk),
        .rst         (unit_clear),
        .pass_start  (pass_start),
        .map_rd      (map_rd),
        .map_we      (map_we),
        .map_addr    (map_addr),
        .map_wdata   (map_wdata),
        .quant_rd    (quant_rd),
        .quant_addr  (quant_addr),
        .quant_grant (quant_grant),
        .rdata       (mi_rdata)
    );

    // ------------------------------------------------------------------------
    // Quantizer and report egress
    // ------------------------------------------------------------------------

    logic         q_valid;
    logic         q_ready;
    logic [31:0]  q_data;
    logic         q_last;

    cqi_quantizer u_quant (
        .clk           (quant_clk),
        .rst           (unit_clear),
        .pass_start    (pass_start),
        .drain_start   (quant_start),
        .cfg_num_tones (num_tones),
        .cfg_num_hyp   (num_hyp),
        .cfg_sb_size   (sb_size),
        .cfg_thresh    (thresh),
        .cfg_hyp       (hyp_cfg),
        .pass_seq      (pass_seq),
        .drop_count    (drop_count),
        .wb_sum        (wb_sum),
        .store_rd      (quant_rd),
        .store_addr    (quant_addr),
        .store_grant   (quant_grant),
        .store_rdata   (mi_rdata),
        .q_valid       (q_valid),
        .q_ready       (q_ready),
        .q_data        (q_data),
        .q_last        (q_last),
        /* verilator lint_off PINCONNECTEMPTY */
        .drain_done    ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    rpt_egress u_egress (
        .clk          (quant_clk),
        .rst          (rst),
        .flush        (flush),
        .q_valid      (q_valid),
        .q_data       (q_data),
        .q_last       (q_last),
        .q_ready      (q_ready),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data),
        .rpt_last     (rpt_last),
        .rpt_ready    (rpt_ready),
        .egress_empty (egress_empty),
        .last_sent    (last_sent)
    );

endmodule
