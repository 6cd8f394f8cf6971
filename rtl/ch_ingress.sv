// ----------------------------------------------------------------------------
// ch_ingress.sv
// Channel stream slave, framing and tag check
// ----------------------------------------------------------------------------

module ch_ingress (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,
    input  logic         scan_en,

    input  logic [127:0] ch_tdata,
    input  logic [15:0]  ch_tuser,
    input  logic         ch_tlast,
    input  logic         ch_tvalid,
    output logic         ch_tready,

    input  logic         pass_start,
    input  logic         pass_run,
    input  logic [8:0]   num_tones,
    input  logic [3:0]   num_hyp,
    output logic         ingress_done,
    output logic         frame_err,
    output logic         tag_err,
    output logic [12:0]  drop_count,

    input  logic [2:0]   wr_busy,
    input  logic         ring_full,
    output logic [2:0]   wr_en,
    output logic [127:0] wr_data,
    output logic         wr_commit,
    output logic         void_write
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic clear;
    logic gclk;
    logic wake;
    logic gate_enable;
    logic ready;
    logic done;
    logic [1:0] skid_count;
    logic s1_valid;

    assign clear = rst | flush;

    // Registered valid on the free-running clock opens the gate for a new burst.
    always_ff @(posedge clk) begin
        if (clear)
            wake <= 1'b0;
        else
            wake <= ch_tvalid & pass_run & ~done;
    end

    assign gate_enable = wake
                       | ready
                       | (skid_count != 2'd0)
                       | s1_valid
                       | frame_err
                       | tag_err
                       | pass_start;

    clock_gate u_cg_ingress (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .force_open  (clear),
        .gated_clk   (gclk)
    );

    // ------------------------------------------------------------------------
    // Setup copies
    // ------------------------------------------------------------------------

    logic [8:0] tones_m1;
    logic [3:0] hyp_m1;

    always_ff @(posedge gclk) begin
        tones_m1 <= num_tones - 9'd1;
        hyp_m1   <= num_hyp - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Skid buffer and ready
    // ------------------------------------------------------------------------

    logic [127:0] head_data;
    logic [15:0]  head_user;
    logic         head_last;
    logic [127:0] tail_data;
    logic [15:0]  tail_user;
    logic         tail_last;
    logic         push;
    logic         pop;
    logic [1:0]   skid_count_next;
    logic         head_load;
    logic         tail_load;
    logic         stop;
    logic         stop_next;
    logic         final_seen;
    logic         final_drop;

    assign push = ch_tvalid & ready;

    always_comb begin
        skid_count_next = skid_count;
        if (push & ~pop)
            skid_count_next = skid_count + 2'd1;
        else if (pop & ~push)
            skid_count_next = skid_count - 2'd1;
    end

    // Data registers load on ready alone, which keeps ch_tvalid and its input
    // delay off their enables. A load without valid is not counted, so it is
    // never read.
    assign head_load = (ready & (skid_count == 2'd0)) | (pop & ((skid_count == 2'd2) | ready));
    assign tail_load = ready & (skid_count == 2'd1) & ~pop;

    always_ff @(posedge gclk) begin
        if (head_load) begin
            head_data <= (skid_count == 2'd2) ? tail_data : ch_tdata;
            head_user <= (skid_count == 2'd2) ? tail_user : ch_tuser;
            head_last <= (skid_count == 2'd2) ? tail_last : ch_tlast;
        end
        if (tail_load) begin
            tail_data <= ch_tdata;
            tail_user <= ch_tuser;
            tail_last <= ch_tlast;
        end
    end

    always_ff @(posedge gclk) begin
        if (clear)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count_next;
    end

    // Stop after the tlast of the pass's final frame, so that beats of a later
    // pass stay with the source.
    always_comb begin
        stop_next = stop;
        if (final_drop)
            stop_next = 1'b0;
        else if (push & ch_tlast & final_seen)
            stop_next = 1'b1;
    end

    always_ff @(posedge gclk) begin
        if (clear | pass_start)
            stop <= 1'b0;
        else
            stop <= stop_next;
    end

    always_ff @(posedge gclk) begin
        if (clear)
            ready <= 1'b0;
        else
            ready <= pass_run & ~done & ~stop_next & (skid_count_next != 2'd2) & (ch_tvalid | wake);
    end

    // Reset and flush mask ready from their first edge, so that no beat is
    // taken in a cycle that clears it.
    assign ch_tready = ready & ~clear;

    // ------------------------------------------------------------------------
    // Expected index
    // ------------------------------------------------------------------------

    // x is kept as a tone and hypothesis pair (cur), with x + 1 beside it (next).
    logic [8:0] cur_tone;
    logic [3:0] cur_hyp;
    logic [8:0] next_tone;
    logic [3:0] next_hyp;
    logic       cur_is_last;
    logic       x_step;
    logic       commit;
    logic       void_go;

    assign cur_is_last = (cur_tone == tones_m1) & (cur_hyp == hyp_m1);
    assign x_step      = commit | void_go;

    always_ff @(posedge gclk) begin
        if (clear | pass_start) begin
            cur_tone  <= 9'd0;
            cur_hyp   <= 4'd0;
            next_tone <= (num_hyp == 4'd1) ? 9'd1 : 9'd0;
            next_hyp  <= (num_hyp == 4'd1) ? 4'd0 : 4'd1;
        end else if (x_step) begin
            cur_tone <= next_tone;
            cur_hyp  <= next_hyp;
            if (next_hyp == hyp_m1) begin
                next_tone <= next_tone + 9'd1;
                next_hyp  <= 4'd0;
            end else begin
                next_hyp <= next_hyp + 4'd1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (clear | pass_start)
            done <= 1'b0;
        else if (commit & cur_is_last)
            done <= 1'b1;
    end

    always_ff @(posedge gclk) begin
        if (clear | pass_start)
            drop_count <= 13'd0;
        else if (void_go)
            drop_count <= drop_count + 13'd1;
    end

    assign ingress_done = done;

    // ------------------------------------------------------------------------
    // Tag check at the first beat of a frame
    // ------------------------------------------------------------------------

    logic [1:0] frame_pos;
    logic [8:0] head_tone;
    logic [3:0] head_hyp;
    logic       range_ok;
    logic       cur_at_least;
    logic       cur_beyond;
    logic       next_at_least;
    logic       next_beyond;
    logic       tag_at_least;
    logic       tag_beyond;
    logic       tag_final;
    logic       load;
    logic       s1_commit_pending;

    assign head_tone = head_user[12:4];
    assign head_hyp  = head_user[3:0];

    assign range_ok = (head_user[15:13] == 3'd0) & (head_hyp < num_hyp) & (head_tone < num_tones);

    // Both orderings are formed, then chosen by whether the beat now leaving
    // stage 1 commits and so moves x on at this edge.
    assign cur_at_least  = (head_tone > cur_tone) | ((head_tone == cur_tone) & (head_hyp >= cur_hyp));
    assign cur_beyond    = (head_tone > cur_tone) | ((head_tone == cur_tone) & (head_hyp > cur_hyp));
    assign next_at_least = (head_tone > next_tone) | ((head_tone == next_tone) & (head_hyp >= next_hyp));
    assign next_beyond   = (head_tone > next_tone) | ((head_tone == next_tone) & (head_hyp > next_hyp));

    assign tag_at_least = s1_commit_pending ? next_at_least : cur_at_least;
    assign tag_beyond   = s1_commit_pending ? next_beyond : cur_beyond;
    assign tag_final    = (head_tone == tones_m1) & (head_hyp == hyp_m1);

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------

    logic [127:0] s1_data;
    logic [1:0]   s1_pos;
    logic         s1_last;
    logic         s1_tag_ok;
    logic         s1_gap;
    logic         s1_final;
    logic [8:0]   s1_tone;
    logic [3:0]   s1_hyp;
    logic         frame_ok;
    logic         frame_final;
    logic         s1_first;
    logic         write_want;
    logic         write_grant;
    logic         beat_busy;
    logic         void_want;
    logic         s1_advance;
    logic         length_bad;

    assign s1_first = (s1_pos == 2'd0);

    always_comb begin
        case (s1_pos)
            2'd0:    write_want = s1_valid & s1_tag_ok & ~s1_gap & ~s1_last;
            2'd1:    write_want = s1_valid & frame_ok & ~s1_last;
            2'd2:    write_want = s1_valid & frame_ok & s1_last;
            default: write_want = 1'b0;
        endcase
    end

    always_comb begin
        case (s1_pos)
            2'd0:    beat_busy = wr_busy[0] | ring_full;
            2'd1:    beat_busy = wr_busy[1];
            default: beat_busy = wr_busy[2];
        endcase
    end

    always_comb begin
        case (s1_pos)
            2'd0:    length_bad = s1_tag_ok & ~s1_gap & s1_last;
            2'd1:    length_bad = frame_ok & s1_last;
            2'd2:    length_bad = frame_ok & ~s1_last;
            default: length_bad = 1'b0;
        endcase
    end

    assign write_grant       = write_want & ~beat_busy;
    assign void_want         = s1_valid & s1_first & s1_tag_ok & s1_gap;
    assign void_go           = void_want & ~ring_full;
    assign s1_advance        = s1_valid & ~void_want & (~write_want | write_grant);
    assign commit            = write_grant & (s1_pos == 2'd2);
    assign s1_commit_pending = s1_valid & (s1_pos == 2'd2) & s1_last & frame_ok;
    assign load              = (skid_count != 2'd0) & (~s1_valid | s1_advance);
    assign pop               = load;
    assign final_drop        = s1_advance & length_bad & frame_final & ~s1_first;

    always_ff @(posedge gclk) begin
        if (clear)
            frame_pos <= 2'd0;
        else if (load) begin
            if (head_last)
                frame_pos <= 2'd0;
            else if (frame_pos != 2'd3)
                frame_pos <= frame_pos + 2'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (clear)
            s1_valid <= 1'b0;
        else if (load)
            s1_valid <= 1'b1;
        else if (s1_advance)
            s1_valid <= 1'b0;
    end

    always_ff @(posedge gclk) begin
        if (load) begin
            s1_data   <= head_data;
            s1_pos    <= frame_pos;
            s1_last   <= head_last;
            s1_tag_ok <= range_ok & tag_at_least;
            s1_final  <= tag_final;
            s1_tone   <= head_tone;
            s1_hyp    <= head_hyp;
        end
    end

    // The gap closes when the void just written was the entry before the tag.
    always_ff @(posedge gclk) begin
        if (load)
            s1_gap <= tag_beyond;
        else if (void_go)
            s1_gap <= (next_tone != s1_tone) | (next_hyp != s1_hyp);
    end

    always_ff @(posedge gclk) begin
        if (clear)
            frame_ok <= 1'b0;
        else if (s1_advance) begin
            case (s1_pos)
                2'd0:    frame_ok <= s1_tag_ok & ~s1_last;
                2'd1:    frame_ok <= frame_ok & ~s1_last;
                default: frame_ok <= 1'b0;
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (clear)
            frame_final <= 1'b0;
        else if (s1_advance & s1_first)
            frame_final <= s1_final & s1_tag_ok;
    end

    // Final frame in flight, from its first beat until it commits or fails
    always_ff @(posedge gclk) begin
        if (clear | pass_start)
            final_seen <= 1'b0;
        else if (load & (frame_pos == 2'd0) & ~head_last & range_ok & tag_at_least & tag_final)
            final_seen <= 1'b1;
        else if (final_drop | commit)
            final_seen <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (clear)
            tag_err <= 1'b0;
        else
            tag_err <= load & (frame_pos == 2'd0) & (~range_ok | ~tag_at_least | tag_beyond);
    end

    always_ff @(posedge gclk) begin
        if (clear)
            frame_err <= 1'b0;
        else
            frame_err <= s1_advance & length_bad;
    end

    // ------------------------------------------------------------------------
    // Ring write
    // ------------------------------------------------------------------------

    assign wr_en[0]   = write_grant & (s1_pos == 2'd0);
    assign wr_en[1]   = write_grant & (s1_pos == 2'd1);
    assign wr_en[2]   = write_grant & (s1_pos == 2'd2);
    assign wr_data    = s1_data;
    assign wr_commit  = commit;
    assign void_write = void_go;

endmodule
