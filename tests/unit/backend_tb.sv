// ----------------------------------------------------------------------------
// backend_tb.sv
// Mapper, MI store and quantizer against the model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module backend_tb;

    localparam int CASE_WORDS   = 40;
    localparam int MAX_CASES    = 32;
    localparam int MAX_TH       = 16384;
    localparam int MAX_WORDS    = 4096;
    localparam int DRAIN_LIMIT  = 300;
    localparam int CASE_TIMEOUT = 200000;

    // Case record fields, as written by gen_backend_vectors.py
    localparam int F_NUM_TONES   = 0;
    localparam int F_NUM_HYP     = 1;
    localparam int F_SB_SIZE     = 2;
    localparam int F_PASS_SEQ    = 3;
    localparam int F_DROP_COUNT  = 4;
    localparam int F_TH_COUNT    = 5;
    localparam int F_TH_OFFSET   = 6;
    localparam int F_WORD_COUNT  = 7;
    localparam int F_WORD_OFFSET = 8;
    localparam int F_READY_PCT   = 9;
    localparam int F_VALID_PCT   = 10;
    localparam int F_ABORT_AFTER = 11;
    localparam int F_BUDGET      = 12;
    localparam int F_THRESH      = 13;
    localparam int F_HYP         = 21;

    // ------------------------------------------------------------------------
    // Clock, reset, vectors
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    logic [31:0] case_mem   [1 + CASE_WORDS*MAX_CASES];
    logic [67:0] th_mem     [MAX_TH];
    logic [31:0] report_mem [MAX_WORDS];

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         pass_start;
    logic         drain_start;
    logic [8:0]   cfg_num_tones;
    logic [3:0]   cfg_num_hyp;
    logic [4:0]   cfg_sb_size;
    logic [239:0] cfg_thresh;
    logic [191:0] cfg_hyp;
    logic [7:0]   pass_seq;
    logic [11:0]  drop_count;

    logic         t_valid;
    logic         t_ready;
    logic [55:0]  t_val;
    logic [10:0]  t_tag;
    logic         th_retired;
    logic         last_retired;

    logic         map_rd;
    logic         map_we;
    logic [7:0]   map_addr;
    logic [63:0]  map_wdata;
    logic         quant_rd;
    logic [7:0]   quant_addr;
    logic         quant_grant;
    logic [63:0]  store_rdata;
    logic [767:0] wb_sum;

    logic         q_valid;
    logic         q_ready;
    logic [31:0]  q_data;
    logic         q_last;
    logic         drain_done;

    mi_mapper u_mapper (
        .clk          (clk),
        .rst          (rst),
        .pass_start   (pass_start),
        .cfg_hyp      (cfg_hyp),
        .t_valid      (t_valid),
        .t_ready      (t_ready),
        .t_val        (t_val),
        .t_tag        (t_tag),
        .store_rd     (map_rd),
        .store_we     (map_we),
        .store_addr   (map_addr),
        .store_wdata  (map_wdata),
        .store_rdata  (store_rdata),
        .wb_sum       (wb_sum),
        .th_retired   (th_retired),
        .last_retired (last_retired)
    );

    mi_store u_mistore (
        .clk         (clk),
        .rst         (rst),
        .pass_start  (pass_start),
        .map_rd      (map_rd),
        .map_we      (map_we),
        .map_addr    (map_addr),
        .map_wdata   (map_wdata),
        .quant_rd    (quant_rd),
        .quant_addr  (quant_addr),
        .quant_grant (quant_grant),
        .rdata       (store_rdata)
    );

    cqi_quantizer u_quant (
        .clk           (clk),
        .rst           (rst),
        .pass_start    (pass_start),
        .drain_start   (drain_start),
        .cfg_num_tones (cfg_num_tones),
        .cfg_num_hyp   (cfg_num_hyp),
        .cfg_sb_size   (cfg_sb_size),
        .cfg_thresh    (cfg_thresh),
        .cfg_hyp       (cfg_hyp),
        .pass_seq      (pass_seq),
        .drop_count    (drop_count),
        .wb_sum        (wb_sum),
        .store_rd      (quant_rd),
        .store_addr    (quant_addr),
        .store_grant   (quant_grant),
        .store_rdata   (store_rdata),
        .q_valid       (q_valid),
        .q_ready       (q_ready),
        .q_data        (q_data),
        .q_last        (q_last),
        .drain_done    (drain_done)
    );

    // ------------------------------------------------------------------------
    // Macro write fix-up
    // ------------------------------------------------------------------------

    // The kit's model ORs a written word into the old one. Every write is a full
    // word, so the written value is put back half a cycle later, as a real macro
    // would hold it. The following read comes at the next rising edge at the earliest.
    logic        fix_pend = 1'b0;
    logic [7:0]  fix_addr;
    logic [63:0] fix_data;

    always @(posedge clk) begin
        fix_pend <= u_mistore.mem_ce & map_we;
        fix_addr <= u_mistore.mem_addr;
        fix_data <= map_wdata;
    end

    always @(negedge clk) begin
        if (fix_pend) begin
            u_mistore.u_mi.u_macro.mem[fix_addr] = fix_data;
        end
    end

    // ------------------------------------------------------------------------
    // Score
    // ------------------------------------------------------------------------

    int errors = 0;
    int cycle  = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case state shared by the processes
    // ------------------------------------------------------------------------

    int  case_index;
    int  th_count;
    int  th_offset;
    int  word_count;
    int  word_offset;
    int  ready_pct;
    int  valid_pct;
    int  num_sb;
    bit  draining;
    bit  in_pass;

    int  retired;
    int  last_seen;
    int  words_seen;
    int  drain_begin;
    int  drain_end;
    int  done_seen;
    int  read_count [256];
    int  drain_writes;

    // Report stream: random ready, hold check, word compare
    logic        held_valid = 1'b0;
    logic [31:0] held_data;
    logic        held_last;

    always @(posedge clk) begin
        if (!rst && in_pass) begin
            if (held_valid && !q_valid) begin
                fail("q_valid dropped before the word was taken");
            end
            if (held_valid && q_valid && (q_data !== held_data || q_last !== held_last)) begin
                fail("word changed while stalled");
            end
            if (q_valid && !draining) begin
                fail("report word outside a drain");
            end
            if (q_valid && q_ready) begin
                if (words_seen >= word_count) begin
                    fail($sformatf("extra word %08x", q_data));
                end else begin
                    if (q_data !== report_mem[word_offset + words_seen]) begin
                        fail($sformatf("case %0d word %0d: got %08x expected %08x", case_index, words_seen,
                                       q_data, report_mem[word_offset + words_seen]));
                    end
                    if (q_last !== (words_seen == word_count - 1)) begin
                        fail($sformatf("case %0d word %0d: last %0b", case_index, words_seen, q_last));
                    end
                end
                words_seen++;
                if (q_last) begin
                    drain_end = cycle;
                end
            end
            held_valid <= q_valid & ~q_ready;
            held_data  <= q_data;
            held_last  <= q_last;
        end else begin
            held_valid <= 1'b0;
        end
        q_ready <= ($urandom_range(99) < ready_pct);
    end

    // Retirement and drain bookkeeping
    always @(posedge clk) begin
        if (!rst && in_pass) begin
            if (th_retired) begin
                retired++;
            end
            if (last_retired) begin
                last_seen++;
                if (!th_retired) begin
                    fail("last_retired without th_retired");
                end
                if (retired != th_count) begin
                    fail($sformatf("last retired after %0d of %0d TH", retired, th_count));
                end
            end
            if (drain_done) begin
                done_seen++;
                if (drain_end != cycle - 1) begin
                    fail("drain_done not in the cycle after the last word");
                end
            end
            if (draining && quant_rd && quant_grant) begin
                read_count[quant_addr]++;
            end
            if (draining && map_we) begin
                drain_writes++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic feed(input int count);
        for (int i = 0; i < count; i++) begin
            while ($urandom_range(99) >= valid_pct) begin
                @(posedge clk);
            end
            t_valid <= 1'b1;
            {t_tag, t_val} <= th_mem[th_offset + i][66:0];
            @(posedge clk);
            while (!t_ready) begin
                @(posedge clk);
            end
            t_valid <= 1'b0;
        end
    endtask

    task automatic load_case(input int index);
        int base;
        base = 1 + CASE_WORDS * index;
        cfg_num_tones = case_mem[base + F_NUM_TONES][8:0];
        cfg_num_hyp   = case_mem[base + F_NUM_HYP][3:0];
        cfg_sb_size   = case_mem[base + F_SB_SIZE][4:0];
        pass_seq      = case_mem[base + F_PASS_SEQ][7:0];
        drop_count    = case_mem[base + F_DROP_COUNT][11:0];
        th_count      = case_mem[base + F_TH_COUNT];
        th_offset     = case_mem[base + F_TH_OFFSET];
        word_count    = case_mem[base + F_WORD_COUNT];
        word_offset   = case_mem[base + F_WORD_OFFSET];
        ready_pct     = case_mem[base + F_READY_PCT];
        valid_pct     = case_mem[base + F_VALID_PCT];
        for (int c = 0; c < 15; c++) begin
            cfg_thresh[16*c +: 16] = case_mem[base + F_THRESH + c/2][16*(c%2) +: 16];
        end
        for (int h = 0; h < 12; h++) begin
            cfg_hyp[16*h +: 16] = case_mem[base + F_HYP + h][15:0];
        end
        num_sb = (int'(cfg_num_tones) + int'(cfg_sb_size) - 1) / int'(cfg_sb_size);
    endtask

    task automatic reset_design(input int cycles);
        rst <= 1'b1;
        repeat (cycles) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
    endtask

    task automatic run_case(input int index);
        int base;
        int abort_after;
        int budget;
        int start_cycle;
        base        = 1 + CASE_WORDS * index;
        abort_after = case_mem[base + F_ABORT_AFTER];
        budget      = case_mem[base + F_BUDGET];
        case_index  = index;
        load_case(index);

        retired      = 0;
        last_seen    = 0;
        words_seen   = 0;
        done_seen    = 0;
        drain_end    = -1;
        drain_writes = 0;
        draining     = 1'b0;
        for (int a = 0; a < 256; a++) begin
            read_count[a] = 0;
        end

        // Capture
        in_pass    <= 1'b1;
        pass_start <= 1'b1;
        @(posedge clk);
        pass_start <= 1'b0;
        start_cycle = cycle;

        if (abort_after != 0) begin
            feed(abort_after);
            repeat ($urandom_range(12)) @(posedge clk);
            in_pass <= 1'b0;
            reset_design(2);
            $display("case %0d: reset after %0d TH", index, abort_after);
            return;
        end

        feed(th_count);
        while (last_seen == 0 && cycle - start_cycle < CASE_TIMEOUT) begin
            @(posedge clk);
        end
        if (last_seen == 0) begin
            fail($sformatf("case %0d: last TH never retired", index));
            in_pass <= 1'b0;
            reset_design(2);
            return;
        end
        if (retired != th_count) begin
            fail($sformatf("case %0d: %0d of %0d TH retired", index, retired, th_count));
        end

        // Drain
        repeat ($urandom_range(3)) @(posedge clk);
        draining    = 1'b1;
        drain_start <= 1'b1;
        @(posedge clk);
        drain_start <= 1'b0;
        drain_begin = cycle - 1;
        while (done_seen == 0 && cycle - start_cycle < CASE_TIMEOUT) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);

        if (done_seen != 1) begin
            fail($sformatf("case %0d: drain_done seen %0d times", index, done_seen));
        end
        if (words_seen != word_count) begin
            fail($sformatf("case %0d: %0d of %0d words", index, words_seen, word_count));
        end
        if (last_seen != 1) begin
            fail($sformatf("case %0d: last_retired seen %0d times", index, last_seen));
        end
        if (drain_writes != 0) begin
            fail($sformatf("case %0d: %0d MI writes during the drain", index, drain_writes));
        end
        for (int a = 0; a < 256; a++) begin
            int expected;
            expected = ((a / 19) < int'(cfg_num_hyp) && (a % 19) < num_sb) ? 1 : 0;
            if (read_count[a] != expected) begin
                fail($sformatf("case %0d: MI word %0d read %0d times", index, a, read_count[a]));
            end
        end

        $display("case %0d: %0d TH, %0d words, drain %0d cycles, ready %0d%%", index, th_count, word_count,
                 drain_end - drain_begin, ready_pct);
        if (budget != 0) begin
            $display("FIGURE drain_cycles %0d", drain_end - drain_begin);
            if (drain_end - drain_begin > DRAIN_LIMIT) begin
                fail($sformatf("drain took %0d cycles, limit %0d", drain_end - drain_begin, DRAIN_LIMIT));
            end
        end
        draining = 1'b0;
        in_pass <= 1'b0;
        @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        string dir;
        int    cases;
        if (!$value$plusargs("vectors=%s", dir)) begin
            dir = "tests/cases/unit_backend";
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            report_mem[i] = 32'hxxxx_xxxx;
        end
        case_mem[0] = 32'd0;
        $readmemh({dir, "/cases.hex"}, case_mem);
        $readmemh({dir, "/th.hex"}, th_mem);
        $readmemh({dir, "/report.hex"}, report_mem);
        cases = int'(case_mem[0]);

        pass_start  = 1'b0;
        drain_start = 1'b0;
        t_valid     = 1'b0;
        t_val       = '0;
        t_tag       = '0;
        in_pass     = 1'b0;
        ready_pct   = 100;
        cfg_num_tones = '0;
        cfg_num_hyp   = '0;
        cfg_sb_size   = '0;
        cfg_thresh    = '0;
        cfg_hyp       = '0;
        pass_seq      = '0;
        drop_count    = '0;

        if (cases < 1 || cases > MAX_CASES) begin
            fail($sformatf("no cases read from %s", dir));
        end else begin
            reset_design(4);
            for (int c = 0; c < cases; c++) begin
                run_case(c);
            end
        end

        $display("%0d cases, %0d errors", cases, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
