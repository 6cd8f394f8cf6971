// ----------------------------------------------------------------------------
// pass_ctrl.sv
// Pass start, setup capture and pass state
// ----------------------------------------------------------------------------

module pass_ctrl (
    input  logic         clk,
    input  logic         rst,

    // From the control domain
    input  logic         ctl_rst,
    input  logic         start_req,
    input  logic         abort_toggle,
    input  logic [8:0]   cfg_num_tones,
    input  logic [3:0]   cfg_num_hyp,
    input  logic [4:0]   cfg_sb_size,
    input  logic [23:0]  cfg_sigma2,
    input  logic [239:0] cfg_thresh,
    input  logic [191:0] cfg_hyp,

    // To the control domain
    output logic         start_ack,
    output logic         pass_busy,
    output logic         done_toggle,
    output logic         captured_toggle,
    output logic         frame_err_toggle,
    output logic         tag_err_toggle,
    output logic         setup_err_toggle,
    output logic         aborted_toggle,
    output logic [11:0]  done_drop_count,
    output logic [7:0]   done_pass_count,

    // Unit events
    input  logic         ingress_done,
    input  logic [12:0]  ingress_drop_count,
    input  logic         frame_err,
    input  logic         tag_err,
    input  logic         th_retired,
    input  logic         rpt_last_sent,
    input  logic         egress_empty,

    // Pass control
    output logic         pass_start,
    output logic         pass_run,
    output logic         quant_start,
    output logic         flush,
    output logic [7:0]   pass_seq,

    // Captured setup
    output logic [8:0]   num_tones,
    output logic [3:0]   num_hyp,
    output logic [4:0]   sb_size,
    output logic [23:0]  sigma2,
    output logic [239:0] thresh,
    output logic [191:0] hyp_cfg,
    output logic [11:0]  drop_count
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        CHECK,
        RUN,
        DRAIN
    } pass_state_t;

    pass_state_t state;
    pass_state_t next_state;

    // ------------------------------------------------------------------------
    // Crossings from the control domain
    // ------------------------------------------------------------------------

    logic ctl_hold;
    logic start_req_sync;
    logic abort_event;

    cdc_reset_rx u_ctl_rst_rx (
        .clk        (clk),
        .rst        (rst),
        .remote_rst (ctl_rst),
        .hold       (ctl_hold)
    );

    sync_2ff u_start_sync (
        .clk (clk),
        .d   (start_req),
        .q   (start_req_sync)
    );

    cdc_toggle_rx u_abort_rx (
        .clk         (clk),
        .load        (rst | ctl_hold),
        .toggle_in   (abort_toggle),
        .event_pulse (abort_event)
    );

    // ------------------------------------------------------------------------
    // Start handshake and pending start
    // ------------------------------------------------------------------------

    logic start_pending;
    logic accept;
    logic capture;

    // Capture waits for the end of the handshake. The control side sets its
    // pending flag as it drops the request, so the captured toggle can never
    // overtake the acknowledge.
    assign accept  = start_req_sync & ~start_ack & ~start_pending & ~ctl_hold;
    assign capture = (state == IDLE) & start_pending & ~start_ack & egress_empty & ~ctl_hold;

    // A control reset cancels a start that has not been captured yet
    always_ff @(posedge clk) begin
        if (rst | ctl_hold) begin
            start_ack     <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            if (accept) begin
                start_ack <= 1'b1;
            end else if (~start_req_sync) begin
                start_ack <= 1'b0;
            end

            if (accept) begin
                start_pending <= 1'b1;
            end else if (capture) begin
                start_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Setup capture
    // ------------------------------------------------------------------------

    // The control side holds these registers from the acknowledged START
    // until the captured toggle returns, so one load takes a stable copy
    cdc_capture #(
        .WIDTH (9 + 4 + 5 + 24 + 240 + 192)
    ) u_setup_capture (
        .clk  (clk),
        .load (capture),
        .d    ({cfg_num_tones, cfg_num_hyp, cfg_sb_size, cfg_sigma2, cfg_thresh, cfg_hyp}),
        .q    ({num_tones, num_hyp, sb_size, sigma2, thresh, hyp_cfg})
    );

    // ------------------------------------------------------------------------
    // Setup validation
    // ------------------------------------------------------------------------

    logic [9:0]  subband_span;
    logic [4:0]  subband_count;
    logic [12:0] num_th;
    logic        subbands_done;
    logic        layers_valid;
    logic        fields_valid;
    logic        setup_valid;

    // Subband count by repeated addition, at most 19 steps
    assign subbands_done = (subband_span >= {1'b0, num_tones}) | (subband_count == 5'd19);

    always_ff @(posedge clk) begin
        if (capture) begin
            subband_span <= '0;
            subband_count <= '0;
        end else if ((state == SETUP) & ~subbands_done) begin
            subband_span <= subband_span + {5'b0, sb_size};
            subband_count <= subband_count + 1'b1;
        end
    end

    always_comb begin
        layers_valid = 1'b1;
        for (int h = 0; h < 12; h++) begin
            if ((4'(h) < num_hyp) & (hyp_cfg[16*h+2 +: 2] > hyp_cfg[16*h +: 2])) begin
                layers_valid = 1'b0;
            end
        end
    end

    // Both registers settle one cycle after the capture, before CHECK
    always_ff @(posedge clk) begin
        fields_valid <= (num_tones != '0) & (num_hyp != '0) & (num_hyp <= 4'd12) & (sb_size != '0) & (sigma2 != '0) & layers_valid;
        num_th       <= 13'(num_tones) * 13'(num_hyp);
    end

    assign setup_valid = fields_valid & (subband_span >= {1'b0, num_tones});

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    logic abort_now;
    logic quant_started;

    // Once the quantizer has started, the report is sent whole and the pass
    // completes, so an ABORT that arrives later is ignored
    assign abort_now = abort_event & (state != IDLE) & ~quant_started;

    always_comb begin
        next_state = state;
        if (abort_now) begin
            next_state = IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (capture) begin
                        next_state = SETUP;
                    end
                end
                SETUP: begin
                    if (subbands_done) begin
                        next_state = CHECK;
                    end
                end
                CHECK: begin
                    next_state = setup_valid ? RUN : IDLE;
                end
                // ingress_done may still be high from the previous pass until
                // pass_start clears it, so the first RUN cycle ignores it
                RUN: begin
                    if (ingress_done & ~pass_start) begin
                        next_state = DRAIN;
                    end
                end
                DRAIN: begin
                    if (rpt_last_sent) begin
                        next_state = IDLE;
                    end
                end
                default: begin
                    next_state = IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= IDLE;
            pass_busy  <= 1'b0;
            pass_run   <= 1'b0;
            pass_start <= 1'b0;
            flush      <= 1'b0;
        end else begin
            state      <= next_state;
            pass_busy  <= next_state != IDLE;
            pass_run   <= next_state == RUN;
            pass_start <= (state == CHECK) & (next_state == RUN);
            flush      <= abort_now;
        end
    end

    // ------------------------------------------------------------------------
    // Pass counters
    // ------------------------------------------------------------------------

    logic [12:0] retired_count;
    logic        counting;
    logic        pass_done;

    assign counting  = (state == RUN) | (state == DRAIN);
    assign pass_done = (state == DRAIN) & rpt_last_sent & ~abort_now;

    always_ff @(posedge clk) begin
        if (capture) begin
            retired_count <= '0;
        end else if (counting & th_retired) begin
            retired_count <= retired_count + 1'b1;
        end
    end

    // The quantizer starts once every TH of the pass has retired
    always_ff @(posedge clk) begin
        if (rst) begin
            quant_start   <= 1'b0;
            quant_started <= 1'b0;
        end else begin
            quant_start <= 1'b0;
            if (capture) begin
                quant_started <= 1'b0;
            end else if (counting & ~quant_started & ~abort_now & (retired_count == num_th)) begin
                quant_start   <= 1'b1;
                quant_started <= 1'b1;
            end
        end
    end

    // Saturated at 4095, since up to 6132 TH can be dropped
    assign drop_count = ingress_drop_count[12] ? 12'hFFF : ingress_drop_count[11:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_seq <= '0;
        end else if (pass_done) begin
            pass_seq <= pass_seq + 1'b1;
        end
    end

    // Held from one pass end to the next for the control side, which loads
    // them on the done event. No reset clears them, because that load can
    // fall inside a compute reset.
    always_ff @(posedge clk) begin
        if (pass_done) begin
            done_pass_count <= pass_seq + 1'b1;
            done_drop_count <= drop_count;
        end
    end

    // ------------------------------------------------------------------------
    // Events to the control domain
    // ------------------------------------------------------------------------

    logic done_pulse;
    logic captured_pulse;
    logic setup_err_pulse;
    logic aborted_pulse;

    always_ff @(posedge clk) begin
        if (rst) begin
            captured_pulse  <= 1'b0;
            setup_err_pulse <= 1'b0;
        end else begin
            captured_pulse  <= capture;
            setup_err_pulse <= (state == CHECK) & ~setup_valid & ~abort_now;
        end
    end

    // The first cycle of a compute reset still holds the state of its first
    // edge. A pass whose last word was sent by that edge is done, and any
    // other pass found running is aborted.
    always_ff @(posedge clk) begin
        done_pulse    <= pass_done;
        aborted_pulse <= abort_now | (rst & (state != IDLE) & ~pass_done);
    end

    // The toggles are cleared by the control reset alone, so that an event
    // made just before a compute reset still crosses. The clearing follows
    // the control reset by a few clk cycles, well inside the three ctl_clk
    // cycles in which the control side ignores its detectors.

    cdc_toggle_tx u_done_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (done_pulse),
        .toggle      (done_toggle)
    );

    cdc_toggle_tx u_captured_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (captured_pulse),
        .toggle      (captured_toggle)
    );

    cdc_toggle_tx u_frame_err_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (frame_err),
        .toggle      (frame_err_toggle)
    );

    cdc_toggle_tx u_tag_err_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (tag_err),
        .toggle      (tag_err_toggle)
    );

    cdc_toggle_tx u_setup_err_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (setup_err_pulse),
        .toggle      (setup_err_toggle)
    );

    cdc_toggle_tx u_aborted_tx (
        .clk         (clk),
        .rst         (ctl_hold),
        .event_pulse (aborted_pulse),
        .toggle      (aborted_toggle)
    );

endmodule
