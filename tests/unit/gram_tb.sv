// ----------------------------------------------------------------------------
// gram_tb.sv
// Gram former unit testbench against model vectors
// ----------------------------------------------------------------------------

module gram_tb;

    localparam int MAX_CASES  = 64;
    localparam int MAX_TH     = 16384;
    localparam int RATE_START = 2;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [255:0] case_line   [MAX_CASES];
    logic [399:0] input_line  [MAX_TH];
    logic [303:0] expect_line [MAX_TH];
    string        vector_dir;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst;
    logic         pass_start;
    logic [23:0]  cfg_sigma2;
    logic [191:0] cfg_hyp;
    logic         ring_nonempty;
    logic         rd_req;
    logic         rd_valid;
    logic [383:0] rd_data;
    logic [10:0]  rd_tag;
    logic         g_valid;
    logic         g_ready;
    logic [71:0]  g_diag;
    logic [107:0] g_off_re;
    logic [107:0] g_off_im;
    logic [4:0]   g_shift;
    logic [10:0]  g_tag;

    always #1 clk = !clk;

    gram_former #(.LANES(2)) u_dut (
        .clk           (clk),
        .rst           (rst),
        .pass_start    (pass_start),
        .cfg_sigma2    (cfg_sigma2),
        .cfg_hyp       (cfg_hyp),
        .ring_nonempty (ring_nonempty),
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

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    int     errors;
    longint cycle;
    int     case_base;
    int     case_count;
    logic   running;
    logic   strict_rate;
    logic   flushed;
    int     ready_mode;
    int     ring_mode;
    int     ready_phase;
    int     requested;
    int     received;
    longint last_accept;
    longint first_request;
    int     latency_max;
    int     rate_checked;
    int     bad_gaps;
    int     compared;
    logic   ring_open;
    logic   request_d1;
    logic   ring_nonempty_d;
    logic   valid_seen;
    int     ready_random;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Channel ring model
    // ------------------------------------------------------------------------

    assign ring_nonempty = running && requested < case_count && ring_open;

    // rd_req follows a decision on the previous cycle's ring state
    always @(posedge clk)
        ring_nonempty_d <= ring_nonempty;

    always @(posedge clk) begin
        ring_open <= ring_mode == 0 || $urandom_range(0, 3) != 0;

        if (rst) begin
            request_d1 <= 1'b0;
            rd_valid   <= 1'b0;
        end else begin
            request_d1 <= rd_req;
            rd_valid   <= request_d1;
        end

        // Data stays random outside the valid cycle, so the unit must capture it then
        if (!rst && request_d1) begin
            rd_data <= input_line[case_base + requested - 1][383:0];
            rd_tag  <= input_line[case_base + requested - 1][394:384];
        end else begin
            for (int w = 0; w < 12; w++)
                rd_data[32*w +: 32] <= $urandom;
            rd_tag <= 11'($urandom);
        end

        if (!rst && rd_req) begin
            if (!ring_nonempty_d) begin
                $display("ERROR cycle %0d: rd_req while the ring was empty", cycle);
                errors <= errors + 1;
            end
            if (requested == 0)
                first_request <= cycle;
            requested <= requested + 1;
        end
    end


    // ------------------------------------------------------------------------
    // Factor unit model and checks
    // ------------------------------------------------------------------------

    logic         held_valid;
    logic [303:0] held_bundle;
    logic [303:0] bundle;
    logic [303:0] expected;

    assign bundle = {g_tag, g_shift, g_diag, g_off_re, g_off_im};

    always_comb begin
        case (ready_mode)
            0:       g_ready = 1'b1;
            1:       g_ready = (cycle % 16) == 64'(ready_phase);
            2:       g_ready = ready_random < 2;
            default: g_ready = ready_random == 0;
        endcase
    end

    always @(posedge clk)
        ready_random <= $urandom_range(0, 7);

    always @(posedge clk) begin
        held_valid  <= g_valid && !g_ready && !rst;
        held_bundle <= bundle;

        if (!rst && held_valid && (!g_valid || bundle != held_bundle)) begin
            $display("ERROR cycle %0d: bundle changed or dropped before it was accepted", cycle);
            errors <= errors + 1;
        end

        if (!rst && g_valid && running && received == 0 && !valid_seen) begin
            valid_seen <= 1'b1;
            if (cycle - first_request > 64'(latency_max))
                latency_max <= int'(cycle - first_request);
        end

        if (!rst && g_valid && g_ready) begin
            if (!running || received >= case_count) begin
                $display("ERROR cycle %0d: unexpected bundle tag %03h", cycle, g_tag);
                errors <= errors + 1;
            end else begin
                expected = expect_line[case_base + received];
                if (expected[303:293] != g_tag) begin
                    $display("ERROR cycle %0d TH %0d: tag %03h, expected %03h",
                             cycle, received, g_tag, expected[303:293]);
                    errors <= errors + 1;
                end else if (!expected[293]) begin
                    compared <= compared + 1;
                end
                if (expected[303:293] == g_tag && !expected[293] && bundle != expected) begin
                    $display("ERROR cycle %0d TH %0d: bundle mismatch", cycle, received);
                    $display("  got      shift %0d diag %018h re %027h im %027h", g_shift, g_diag, g_off_re, g_off_im);
                    $display("  expected shift %0d diag %018h re %027h im %027h", expected[292:288],
                             expected[287:216], expected[215:108], expected[107:0]);
                    errors <= errors + 1;
                end
                if (strict_rate && received >= RATE_START) begin
                    rate_checked <= rate_checked + 1;
                    if (cycle - last_accept != 16) begin
                        $display("ERROR cycle %0d TH %0d: %0d cycles after the previous TH, expected 16",
                                 cycle, received, cycle - last_accept);
                        bad_gaps <= bad_gaps + 1;
                        errors   <= errors + 1;
                    end
                end
            end
            last_accept <= cycle;
            received    <= received + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic idle_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic run_case(input int index, input int base);
        logic [255:0] line;
        int           flush_after;
        int           limit;

        line        = case_line[index];
        flush_after = int'(line[255:240]);
        case_count  = int'(line[231:216]);
        ready_mode  = int'(line[239:236]);
        ring_mode   = int'(line[235:232]);
        ready_phase = $urandom_range(0, 15);
        strict_rate = ring_mode == 0 && ready_mode <= 1 && flush_after == 0;
        cfg_sigma2  = line[215:192];
        cfg_hyp     = line[191:0];
        case_base   = base;
        requested   = 0;
        received    = 0;
        valid_seen  = 1'b0;

        // Drives change on the falling edge, away from the unit's sampling edge
        @(negedge clk);
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        running    = 1'b1;

        limit = 200 + 40 * case_count;
        if (flush_after != 0) begin
            while (received < flush_after && limit > 0) begin
                @(negedge clk);
                limit--;
            end

            // Flush with TH in flight, then the unit must come back empty
            running = 1'b0;
            rst     = 1'b1;
            @(negedge clk);
            rst     = 1'b0;
            repeat (64) begin
                @(negedge clk);
                if (g_valid || rd_req) begin
                    $display("ERROR cycle %0d: activity after the flush", cycle);
                    errors++;
                end
            end
            flushed = 1'b1;
        end else begin
            while (received < case_count && limit > 0) begin
                @(negedge clk);
                limit--;
            end
            if (received != case_count) begin
                $display("ERROR case %0d: %0d of %0d TH received before the time-out", index, received, case_count);
                errors++;
            end
            running = 1'b0;
            idle_cycles(40);
        end
        $display("case %0d: %0d TH from %0d, %0d received, ready mode %0d, ring mode %0d, %0d cycles from the first rd_req to the last bundle",
                 index, case_count, base, received, ready_mode, ring_mode, last_accept - first_request);
    endtask

    initial begin
        int base;
        int cases;
        int total;

        if (!$value$plusargs("vectors=%s", vector_dir))
            vector_dir = "tests/cases/unit_gram";

        for (int i = 0; i < MAX_CASES; i++)
            case_line[i] = '0;
        $readmemh({vector_dir, "/cases.hex"}, case_line);
        $readmemh({vector_dir, "/input.hex"}, input_line);
        $readmemh({vector_dir, "/expect.hex"}, expect_line);

        errors       = 0;
        cycle        = 0;
        running      = 1'b0;
        flushed      = 1'b0;
        ready_mode   = 0;
        ring_mode    = 0;
        requested    = 0;
        received     = 0;
        case_count   = 0;
        latency_max  = 0;
        valid_seen   = 1'b0;
        rate_checked = 0;
        bad_gaps     = 0;
        compared     = 0;
        pass_start   = 1'b0;
        cfg_sigma2   = '0;
        cfg_hyp      = '0;
        rst          = 1'b1;
        idle_cycles(4);
        rst = 1'b0;
        idle_cycles(4);

        base  = 0;
        cases = 0;
        total = 0;
        while (cases < MAX_CASES && case_line[cases][231:216] != 0) begin
            run_case(cases, base);
            base += int'(case_line[cases][231:216]);
            total += received;
            cases++;
        end

        $display("cases %0d, TH %0d, bundles compared %0d, rate gaps checked %0d (bad %0d), rd_req to g_valid of a first TH at most %0d cycles",
                 cases, base, compared, rate_checked, bad_gaps, latency_max);
        if (cases == 0 || compared == 0 || rate_checked == 0 || !flushed) begin
            $display("ERROR: vectors missing or incomplete (cases %0d, compared %0d, rate gaps %0d, flush %0d)",
                     cases, compared, rate_checked, flushed);
            errors++;
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
