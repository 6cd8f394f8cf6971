// ----------------------------------------------------------------------------
// ingress_tb.sv
// Unit testbench of ch_ingress with ch_buffer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ingress_tb;

    // ------------------------------------------------------------------------
    // Clock and signals
    // ------------------------------------------------------------------------

    // Stream and reader drive at the falling edge (t+5), control one unit
    // later (t+6), and every check samples at t+8, so no check races a drive.
    logic clk = 1'b0;

    always #5 clk = ~clk;

    logic         rst = 1'b1;
    logic         flush = 1'b0;
    logic         scan_en = 1'b0;
    logic [127:0] ch_tdata = '0;
    logic [15:0]  ch_tuser = '0;
    logic         ch_tlast = 1'b0;
    logic         ch_tvalid = 1'b0;
    logic         ch_tready;
    logic         pass_start = 1'b0;
    logic         pass_run = 1'b0;
    logic [8:0]   num_tones = 9'd1;
    logic [3:0]   num_hyp = 4'd1;
    logic [4:0]   sb_size = 5'd1;
    logic         ingress_done;
    logic         frame_err;
    logic         tag_err;
    logic [12:0]  drop_count;
    logic [2:0]   wr_busy;
    logic         ring_full;
    logic [2:0]   wr_en;
    logic [127:0] wr_data;
    logic         wr_commit;
    logic         void_write;
    logic         rd_req = 1'b0;
    logic         rd_avail;
    logic         rd_valid;
    logic [383:0] rd_data;
    logic [10:0]  rd_tag;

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
        .drop_count   (drop_count),
        .wr_busy      (wr_busy),
        .ring_full    (ring_full),
        .wr_en        (wr_en),
        .wr_data      (wr_data),
        .wr_commit    (wr_commit),
        .void_write   (void_write)
    );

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
    // Bookkeeping
    // ------------------------------------------------------------------------

    typedef struct {
        logic         is_void;
        logic [3:0]   hyp;
        logic [4:0]   sb;
        logic         last;
        logic [383:0] data;
    } entry_t;

    entry_t expected[$];

    int errors = 0;
    int checks = 0;
    int pass_id = 0;
    int frame_errs = 0;
    int tag_errs = 0;
    int accepted = 0;
    int stalls = 0;
    int collisions = 0;
    int reads_done = 0;
    int gclk_edges = 0;
    logic [2:0] issued = '0;
    int rd_gap = 16;
    int rd_cool = 0;
    logic rd_enable = 1'b0;
    logic auto_run_end = 1'b1;
    realtime clk_time = 0;
    realtime gclk_time = 0;

    task automatic check(input bit cond, input string what);
        checks++;
        if (!cond) begin
            errors++;
            $display("CHECK FAIL at %0t: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Channel words and expected entries
    // ------------------------------------------------------------------------

    function automatic logic [127:0] beat_word(input int tone, input int hyp, input int beat,
                                               input int variant);
        logic [31:0] seed;
        logic [127:0] word;
        seed = 32'(pass_id * 1000003 + tone * 131 + hyp * 17 + beat * 7 + variant * 911 + 1);
        for (int k = 0; k < 4; k++) begin
            seed = seed * 32'd1664525 + 32'd1013904223;
            word[32*k +: 32] = seed;
        end
        return word;
    endfunction

    task automatic expect_th(input int tone, input int hyp, input int variant);
        entry_t e;
        e.is_void = 1'b0;
        e.hyp = 4'(hyp);
        e.sb = 5'(tone / int'(sb_size));
        e.last = (tone == int'(num_tones) - 1) && (hyp == int'(num_hyp) - 1);
        e.data = {beat_word(tone, hyp, 2, variant), beat_word(tone, hyp, 1, variant),
                  beat_word(tone, hyp, 0, variant)};
        expected.push_back(e);
    endtask

    task automatic expect_void(input int tone, input int hyp);
        entry_t e;
        e.is_void = 1'b1;
        e.hyp = 4'(hyp);
        e.sb = 5'(tone / int'(sb_size));
        e.last = (tone == int'(num_tones) - 1) && (hyp == int'(num_hyp) - 1);
        e.data = '0;
        expected.push_back(e);
    endtask

    // ------------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------------

    int beat_gap_max = 0;

    // Called at a falling edge; returns at the falling edge after acceptance.
    task automatic send_beat(input logic [127:0] data, input logic [15:0] user, input logic last);
        ch_tdata = data;
        ch_tuser = user;
        ch_tlast = last;
        ch_tvalid = 1'b1;
        #3;
        while (!ch_tready) begin
            @(negedge clk);
            #3;
        end
        @(negedge clk);
        if (beat_gap_max > 0) begin
            int idle;
            idle = $urandom_range(beat_gap_max, 0);
            if (idle > 0) begin
                ch_tvalid = 1'b0;
                repeat (idle) @(negedge clk);
            end
        end
    endtask

    task automatic source_idle(input int cycles);
        ch_tvalid = 1'b0;
        ch_tlast = 1'b0;
        repeat (cycles) @(negedge clk);
    endtask

    typedef enum {NORMAL, EARLY_LAST, NO_LAST, ONE_BEAT, FOUR_BEATS} frame_kind_t;

    task automatic send_th(input int tone, input int hyp, input int variant,
                           input frame_kind_t kind = NORMAL, input logic [2:0] high_bits = 3'd0);
        logic [15:0] user;
        user = {high_bits, 9'(tone), 4'(hyp)};
        case (kind)
            NORMAL: begin
                send_beat(beat_word(tone, hyp, 0, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 1, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 2, variant), user, 1'b1);
            end
            EARLY_LAST: begin
                send_beat(beat_word(tone, hyp, 0, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 1, variant), user, 1'b1);
            end
            NO_LAST: begin
                send_beat(beat_word(tone, hyp, 0, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 1, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 2, variant), user, 1'b0);
            end
            ONE_BEAT: begin
                send_beat(beat_word(tone, hyp, 0, variant), user, 1'b1);
            end
            FOUR_BEATS: begin
                send_beat(beat_word(tone, hyp, 0, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 1, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 2, variant), user, 1'b0);
                send_beat(beat_word(tone, hyp, 3, variant), user, 1'b1);
            end
            default: ;
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Pass control stand-in
    // ------------------------------------------------------------------------

    // With now set, the start goes out in the current cycle.
    task automatic start_pass(input int tones, input int hyps, input int sb, input bit now = 1'b0);
        if (!now) begin
            @(negedge clk);
            #1;
        end
        pass_id++;
        num_tones = 9'(tones);
        num_hyp = 4'(hyps);
        sb_size = 5'(sb);
        pass_start = 1'b1;
        pass_run = 1'b1;
        @(negedge clk);
        #1;
        pass_start = 1'b0;
        frame_errs = 0;
        tag_errs = 0;
    endtask

    always begin
        @(negedge clk);
        #1;
        if (auto_run_end && ingress_done && pass_run && !pass_start)
            pass_run = 1'b0;
    end

    // Compute reset or flush for a number of cycles, from t+6. Reads still in
    // the pipeline are lost with the ring, so their expectations go too.
    task automatic pulse_clear(input bit is_flush, input int cycles);
        @(negedge clk);
        #1;
        if (is_flush)
            flush = 1'b1;
        else
            rst = 1'b1;
        pass_run = 1'b0;
        #2.5;
        issued[1:0] = '0;
        expected.delete();
        repeat (cycles) @(negedge clk);
        #1;
        flush = 1'b0;
        rst = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Reader standing in for the Gram former
    // ------------------------------------------------------------------------

    always begin
        @(negedge clk);
        rd_req = 1'b0;
        if (rd_cool > 0)
            rd_cool--;
        if (rd_enable && !rst && !flush && rd_avail && rd_cool == 0) begin
            rd_req = 1'b1;
            rd_cool = rd_gap;
        end
        issued = {issued[1:0], rd_req};
    end

    always begin
        @(negedge clk);
        #3;
        if (rd_valid) begin
            check(issued[2], "rd_valid exactly two cycles after rd_req");
            if (expected.size() == 0) begin
                check(1'b0, "rd_valid with no expected entry");
            end else begin
                entry_t e;
                e = expected.pop_front();
                check(rd_tag == {e.last, e.sb, e.hyp, e.is_void},
                      $sformatf("entry %0d tag %h, expected %h", reads_done, rd_tag,
                                {e.last, e.sb, e.hyp, e.is_void}));
                check(rd_data == e.data, $sformatf("entry %0d data", reads_done));
            end
            reads_done++;
        end else begin
            check(!issued[2], "read answered");
        end
    end

    // ------------------------------------------------------------------------
    // Macro model
    // ------------------------------------------------------------------------

    // The kit's macro model ORs a write into the old word. The word is cleared
    // just ahead of every write, which gives the full-word write of the real
    // macro, so a slot that the ring reuses reads back the new TH alone.
    always begin
        @(negedge clk);
        #3;
        if (u_ch_buffer.macro_we[0])
            u_ch_buffer.u_ch0.u_macro.mem[u_ch_buffer.macro_addr] = '0;
        if (u_ch_buffer.macro_we[1])
            u_ch_buffer.u_ch1.u_macro.mem[u_ch_buffer.macro_addr] = '0;
        if (u_ch_buffer.macro_we[2])
            u_ch_buffer.u_ch2.u_macro.mem[u_ch_buffer.macro_addr] = '0;
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    always @(posedge clk)
        clk_time = $realtime;

    always @(posedge u_ingress.gclk) begin
        gclk_time = $realtime;
        gclk_edges++;
    end

    logic transfer_due = 1'b0;

    always begin
        @(negedge clk);
        #3;
        // The previous cycle's transfer must have met a gated edge.
        if (transfer_due)
            check(gclk_time == clk_time, "accepted beat met an open ingress gate");
        transfer_due = ch_tvalid & ch_tready;
        if (ch_tvalid & ch_tready)
            accepted++;
        if (ch_tvalid & !ch_tready)
            stalls++;
        if (frame_err)
            frame_errs++;
        if (tag_err)
            tag_errs++;
        if (u_ch_buffer.rd_go & u_ingress.write_want)
            collisions++;
        check(!(ch_tready && (rst || flush)), "ch_tready low in reset and flush");
        check(!(ch_tready && !pass_run), "ch_tready low without a running pass");
        check(!(rd_valid && rst), "no read data in reset");
        check(!(u_ch_buffer.rd_go && (u_ch_buffer.macro_we != 3'd0)), "read and write never share a cycle");
        check(!(rd_req && !rd_avail), "reader keeps to rd_avail");
    end

    // ------------------------------------------------------------------------
    // Helpers for the scenarios
    // ------------------------------------------------------------------------

    task automatic wait_drain(input int limit);
        int cycles;
        cycles = 0;
        while ((expected.size() != 0 || rd_avail || issued != 3'd0) && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        check(cycles < limit, "ring drained in time");
        repeat (4) @(negedge clk);
    endtask

    task automatic finish_pass(input string name, input int frames, input int tags, input int drops);
        repeat (6) @(negedge clk);
        check(ingress_done, {name, ": ingress_done"});
        check(frame_errs == frames, $sformatf("%s: frame_err %0d, expected %0d", name, frame_errs, frames));
        check(tag_errs == tags, $sformatf("%s: tag_err %0d, expected %0d", name, tag_errs, tags));
        check(drop_count == 13'(drops), $sformatf("%s: drop_count %0d, expected %0d", name, drop_count, drops));
        check(u_ch_buffer.count == 9'd0, {name, ": ring empty"});
        $display("%s: done, %0d reads, %0d checks, %0d errors", name, reads_done, checks, errors);
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    initial begin
        int first_accept;
        int last_accept;
        int cycles;
        int stalls_before;
        int edges_before;

        repeat (4) @(negedge clk);
        #1;
        rst = 1'b0;
        repeat (2) @(negedge clk);

        // No pass: valid is held and never accepted
        ch_tdata = beat_word(0, 0, 0, 0);
        ch_tuser = '0;
        ch_tvalid = 1'b1;
        repeat (20) @(negedge clk);
        check(accepted == 0, "no beat accepted before the first start");
        source_idle(2);

        // Full rate: 20 tones x 3 hypotheses, read every 16 cycles
        start_pass(20, 3, 4);
        rd_gap = 16;
        rd_enable = 1'b1;
        collisions = 0;
        stalls_before = stalls;
        first_accept = accepted;
        cycles = 0;
        fork
            begin
                for (int t = 0; t < 20; t++) begin
                    for (int h = 0; h < 3; h++) begin
                        expect_th(t, h, 0);
                        send_th(t, h, 0);
                    end
                end
            end
            begin
                while (accepted - first_accept < 180) begin
                    @(negedge clk);
                    if (accepted > first_accept)
                        cycles++;
                end
            end
        join
        // Beats of the next pass stay with the source
        last_accept = accepted;
        ch_tdata = beat_word(0, 0, 0, 9);
        ch_tuser = '0;
        ch_tlast = 1'b0;
        ch_tvalid = 1'b1;
        repeat (30) @(negedge clk);
        check(accepted == last_accept, "no beat accepted after the final TH");
        source_idle(1);
        wait_drain(2000);
        check(collisions > 0, "full rate: collisions were exercised");
        check(cycles <= 180 + collisions + 2,
              $sformatf("full rate: 180 beats in %0d cycles with %0d collisions", cycles, collisions));
        $display("full rate: 180 beats in %0d cycles, %0d collisions, %0d stall cycles",
                 cycles, collisions, stalls - stalls_before);
        finish_pass("full rate", 0, 0, 0);

        // Heavy collisions: a read every 3 cycles
        start_pass(10, 3, 5);
        rd_gap = 3;
        collisions = 0;
        for (int t = 0; t < 10; t++) begin
            for (int h = 0; h < 3; h++) begin
                expect_th(t, h, 1);
                send_th(t, h, 1);
            end
        end
        source_idle(1);
        wait_drain(2000);
        check(collisions > 5, $sformatf("collisions: %0d exercised", collisions));
        finish_pass("collisions", 0, 0, 0);

        // Ring full: 80 tones x 4 hypotheses with the reader held off
        start_pass(80, 4, 7);
        rd_enable = 1'b0;
        first_accept = accepted;
        fork
            begin
                for (int t = 0; t < 80; t++) begin
                    for (int h = 0; h < 4; h++) begin
                        expect_th(t, h, 2);
                        send_th(t, h, 2);
                    end
                end
            end
            begin
                while (!ring_full)
                    @(negedge clk);
                stalls_before = stalls;
                repeat (40) @(negedge clk);
                #3;
                check(ring_full && u_ch_buffer.count == 9'd256, "ring full holds 256 TH");
                check(stalls - stalls_before >= 39, "ready low while the ring is full");
                check(accepted - first_accept == 256 * 3 + 3,
                      $sformatf("ring full: %0d beats taken, expected 771", accepted - first_accept));
                rd_gap = 2;
                rd_enable = 1'b1;
            end
        join
        source_idle(1);
        wait_drain(4000);
        finish_pass("ring full", 0, 0, 0);

        // Misplaced tlast: early, missing, on the first beat, a fourth beat
        start_pass(6, 2, 2);
        rd_gap = 16;
        send_th(0, 0, 3);
        expect_th(0, 0, 3);
        send_th(0, 1, 3, EARLY_LAST);
        send_th(1, 0, 3);
        expect_void(0, 1);
        expect_th(1, 0, 3);
        send_th(1, 1, 3, NO_LAST);
        send_th(2, 0, 3);
        send_th(2, 1, 3);
        expect_void(1, 1);
        expect_void(2, 0);
        expect_th(2, 1, 3);
        send_th(3, 0, 3, ONE_BEAT);
        send_th(3, 0, 4);
        expect_th(3, 0, 4);
        send_th(3, 1, 3);
        expect_th(3, 1, 3);
        send_th(4, 0, 3, FOUR_BEATS);
        send_th(4, 0, 5);
        expect_th(4, 0, 5);
        send_th(4, 1, 3);
        expect_th(4, 1, 3);
        send_th(5, 0, 3);
        expect_th(5, 0, 3);
        send_th(5, 1, 3, FOUR_BEATS);
        send_th(5, 1, 4, NO_LAST);
        send_th(5, 1, 5);
        send_th(5, 1, 6);
        expect_th(5, 1, 6);
        source_idle(1);
        wait_drain(2000);
        finish_pass("tlast", 6, 2, 3);

        // Tags: out of range, out of order, gaps, a gap ahead of a short frame
        start_pass(5, 3, 2);
        send_th(0, 0, 6);
        expect_th(0, 0, 6);
        send_th(0, 1, 6);
        expect_th(0, 1, 6);
        send_th(0, 3, 6);
        send_th(5, 0, 6);
        send_th(0, 2, 7, NORMAL, 3'd1);
        send_th(0, 2, 6);
        expect_th(0, 2, 6);
        send_th(0, 1, 7);
        send_th(2, 0, 6);
        expect_void(1, 0);
        expect_void(1, 1);
        expect_void(1, 2);
        expect_th(2, 0, 6);
        send_th(2, 1, 6);
        expect_th(2, 1, 6);
        send_th(2, 1, 9);
        send_th(3, 0, 6);
        expect_void(2, 2);
        expect_th(3, 0, 6);
        send_th(3, 2, 6, EARLY_LAST);
        expect_void(3, 1);
        send_th(4, 0, 6);
        expect_void(3, 2);
        expect_th(4, 0, 6);
        send_th(4, 2, 6);
        expect_void(4, 1);
        expect_th(4, 2, 6);
        source_idle(1);
        wait_drain(2000);
        finish_pass("tags", 1, 10, 7);

        // Gate closed, then a new beat; then a bursty source
        start_pass(4, 2, 3);
        rd_gap = 16;
        send_th(0, 0, 8);
        expect_th(0, 0, 8);
        source_idle(30);
        #3;
        check(!u_ingress.gate_enable, "ingress gate closed when idle");
        edges_before = gclk_edges;
        source_idle(10);
        check(gclk_edges == edges_before, "no gated edge while idle");
        // A source that withdraws valid before acceptance (after its own reset)
        ch_tdata = beat_word(0, 1, 0, 7);
        ch_tuser = {3'd0, 9'd0, 4'd1};
        ch_tvalid = 1'b1;
        @(negedge clk);
        ch_tvalid = 1'b0;
        source_idle(20);
        first_accept = accepted;
        ch_tdata = beat_word(0, 1, 0, 8);
        ch_tuser = {3'd0, 9'd0, 4'd1};
        ch_tlast = 1'b0;
        ch_tvalid = 1'b1;
        @(negedge clk);
        #3;
        check(accepted == first_accept && !ch_tready, "gate wake: not ready one cycle after valid");
        @(negedge clk);
        #3;
        check(ch_tready, "gate wake: ready two cycles after valid");
        @(negedge clk);
        send_beat(beat_word(0, 1, 1, 8), {3'd0, 9'd0, 4'd1}, 1'b0);
        send_beat(beat_word(0, 1, 2, 8), {3'd0, 9'd0, 4'd1}, 1'b1);
        expect_th(0, 1, 8);
        beat_gap_max = 4;
        for (int t = 1; t < 4; t++) begin
            for (int h = 0; h < 2; h++) begin
                expect_th(t, h, 8);
                send_th(t, h, 8);
                source_idle($urandom_range(12, 0));
            end
        end
        beat_gap_max = 0;
        wait_drain(2000);
        finish_pass("gate", 0, 0, 0);

        // Compute reset in mid-frame, with the source holding a stale beat
        start_pass(4, 2, 2);
        rd_enable = 1'b0;
        send_th(0, 0, 10);
        send_beat(beat_word(0, 1, 0, 10), {3'd0, 9'd0, 4'd1}, 1'b0);
        send_beat(beat_word(0, 1, 1, 10), {3'd0, 9'd0, 4'd1}, 1'b0);
        ch_tdata = beat_word(0, 1, 2, 10);
        ch_tlast = 1'b1;
        ch_tvalid = 1'b1;
        pulse_clear(1'b0, 3);
        check(!ch_tready, "ready low as reset ends");
        start_pass(4, 2, 2, 1'b1);
        rd_enable = 1'b1;
        expect_void(0, 0);
        #2;
        while (!ch_tready) begin
            @(negedge clk);
            #3;
        end
        @(negedge clk);
        for (int t = 0; t < 4; t++) begin
            for (int h = 0; h < 2; h++) begin
                if (t != 0 || h != 0) begin
                    expect_th(t, h, 11);
                    send_th(t, h, 11);
                end
            end
        end
        source_idle(1);
        wait_drain(2000);
        finish_pass("reset", 1, 1, 1);

        // Flush (abort) in mid-pass, then a full pass
        start_pass(4, 2, 2);
        rd_gap = 5;
        for (int t = 0; t < 2; t++) begin
            for (int h = 0; h < 2; h++) begin
                expect_th(t, h, 12);
                send_th(t, h, 12);
            end
        end
        send_beat(beat_word(2, 0, 0, 12), {3'd0, 9'd2, 4'd0}, 1'b0);
        ch_tvalid = 1'b0;
        pulse_clear(1'b1, 1);
        start_pass(3, 1, 1);
        for (int t = 0; t < 3; t++) begin
            expect_th(t, 0, 13);
            send_th(t, 0, 13);
        end
        source_idle(1);
        wait_drain(2000);
        finish_pass("flush", 0, 0, 0);

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("CHECK FAIL: time-out");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
