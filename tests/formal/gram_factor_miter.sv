// ----------------------------------------------------------------------------
// gram_factor_miter.sv
// Ring, Gram formers and factor loops, composed
// ----------------------------------------------------------------------------

// The two miters are joined as the engine joins its units. The reference Gram former feeds
// the first factor copy and the variant feeds the second, each with its own g_ready. Every
// other input comes from the rest of the block and is shared and free. Both units run on
// one clock, because the engine gates the Gram and factor clocks with the same enable and
// force.
module gram_factor_miter (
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
    input  logic         s_ready
);

    // ------------------------------------------------------------------------
    // Ring and Gram formers
    // ------------------------------------------------------------------------

    gram_miter u_gram_pair (
        .clk           (clk),
        .rst           (rst),
        .flush         (flush),
        .pass_start    (pass_start),
        .num_tones     (num_tones),
        .num_hyp       (num_hyp),
        .sb_size       (sb_size),
        .wr_en         (wr_en),
        .wr_data       (wr_data),
        .wr_commit     (wr_commit),
        .void_write    (void_write),
        .cfg_sigma2    (cfg_sigma2),
        .cfg_hyp       (cfg_hyp),
        .variant_ready (u_factor_pair.g_ready[1]),
        .g_ready       (u_factor_pair.g_ready[0])
    );

    // ------------------------------------------------------------------------
    // Factor loops and stores
    // ------------------------------------------------------------------------

    factor_miter u_factor_pair (
        .clk           (clk),
        .rst           (rst | flush),
        .g_valid       (u_gram_pair.g_valid[0]),
        .g_diag        (u_gram_pair.g_diag[0]),
        .first_off_re  (u_gram_pair.g_off_re[0]),
        .first_off_im  (u_gram_pair.g_off_im[0]),
        .second_off_re (u_gram_pair.g_off_re[1]),
        .second_off_im (u_gram_pair.g_off_im[1]),
        .g_shift       (u_gram_pair.g_shift[0]),
        .g_tag         (u_gram_pair.g_tag[0]),
        .second_valid  (u_gram_pair.g_valid[1]),
        .second_diag   (u_gram_pair.g_diag[1]),
        .second_shift  (u_gram_pair.g_shift[1]),
        .second_tag    (u_gram_pair.g_tag[1]),
        .s_ready       (s_ready)
    );

`ifdef GRAM_SIDE
    // ------------------------------------------------------------------------
    // Factor side taken as proved up to the previous cycle
    // ------------------------------------------------------------------------

    // The Gram side reads the factor copies only through g_ready. Its equality is assumed
    // for past cycles alone, so that a proof of the Gram side here and one of the factor side
    // that assumes the Gram side up to the current cycle together cover every cycle.
    logic ready_held = 1'b0;

    always_ff @(posedge clk)
        ready_held <= u_factor_pair.g_ready[1] == u_factor_pair.g_ready[0];

    always_comb
        if (u_gram_pair.started)
            assume (ready_held);
`endif

`ifdef WRONG_LOOP_INPUT
    // ------------------------------------------------------------------------
    // Deliberately wrong: stale words never enter the factor loop
    // ------------------------------------------------------------------------

    // The input registers power up free in each copy and load in every idle cycle from the
    // cycle after the reset on
    logic [1:0] settled = 2'b00;

    always_ff @(posedge clk)
        settled <= {settled[0], 1'b1};

    always_comb begin
        if (settled[1]) begin
            for (int i = 0; i < 6; i++) begin
                assert (u_factor_pair.u_first.input_re[i] == u_factor_pair.u_second.input_re[i]);
                assert (u_factor_pair.u_first.input_im[i] == u_factor_pair.u_second.input_im[i]);
            end
        end
    end
`endif

endmodule
