// ----------------------------------------------------------------------------
// gram_ring.sv
// Channel ring and Gram former under free inputs
// ----------------------------------------------------------------------------

module gram_ring (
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
    input  logic         g_ready,
    output logic         g_valid,
    output logic [71:0]  g_diag,
    output logic [107:0] g_off_re,
    output logic [107:0] g_off_im,
    output logic [4:0]   g_shift,
    output logic [10:0]  g_tag
);

    // Power-up state is free, and the first cycle is a reset
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    always_comb
        if (!started)
            assume (rst);

    // Both units run on the Gram clock, and the Gram former takes rst or flush as its reset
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

    gram_former u_gram (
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
        .g_valid       (g_valid),
        .g_ready       (g_ready),
        .g_diag        (g_diag),
        .g_off_re      (g_off_re),
        .g_off_im      (g_off_im),
        .g_shift       (g_shift),
        .g_tag         (g_tag)
    );

endmodule
