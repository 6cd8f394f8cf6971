// ----------------------------------------------------------------------------
// factor_tb.sv
// Unit testbench of factor_unit and factor_store
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module factor_tb;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;

    always begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    localparam int MAX_VECTORS = 8192;

    logic [307:0] vector_in [MAX_VECTORS];
    logic [271:0] vector_expect [MAX_VECTORS];
    int           vector_count;
    int           corrupt_index;
    string        vector_dir;

    initial begin
        for (int i = 0; i < MAX_VECTORS; i++) begin
            vector_in[i] = '0;
        end
        if (!$value$plusargs("vectors=%s", vector_dir))
            vector_dir = "tests/cases/unit_factor";
        $readmemh({vector_dir, "/factor_in.hex"}, vector_in);
        $readmemh({vector_dir, "/factor_expect.hex"}, vector_expect);
        vector_count = 0;
        while (vector_count < MAX_VECTORS && vector_in[vector_count][307:304] == 4'h1) begin
            vector_count++;
        end

        // A deliberately wrong expectation, to see the bench fail
        if ($value$plusargs("corrupt=%d", corrupt_index)) begin
            vector_expect[corrupt_index][0] = ~vector_expect[corrupt_index][0];
            $display("corrupting the expectation of vector %0d", corrupt_index);
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         g_valid = 1'b0;
    logic         g_ready;
    int           offer_index = 0;
    logic [303:0] offer;

    logic         credit_ok;
    logic         credit_take;

    logic         f_valid;
    logic [95:0]  f_l_re;
    logic [95:0]  f_l_im;
    logic [63:0]  f_r;
    logic [10:0]  f_tag;
    logic         busy;

    logic         s_valid;
    logic         s_ready = 1'b0;
    logic [95:0]  s_l_re;
    logic [95:0]  s_l_im;
    logic [63:0]  s_r;
    logic [10:0]  s_tag;

    assign offer = vector_in[offer_index][303:0];

    factor_unit #(
        .LANES (2)
    ) u_factor (
        .clk         (clk),
        .rst         (rst),
        .g_valid     (g_valid),
        .g_ready     (g_ready),
        .g_diag      (offer[71:0]),
        .g_off_re    (offer[179:72]),
        .g_off_im    (offer[287:180]),
        .g_shift     (offer[292:288]),
        .g_tag       (offer[303:293]),
        .credit_ok   (credit_ok),
        .credit_take (credit_take),
        .f_valid     (f_valid),
        .f_l_re      (f_l_re),
        .f_l_im      (f_l_im),
        .f_r         (f_r),
        .f_tag       (f_tag),
        .busy        (busy)
    );

    factor_store u_store (
        .clk         (clk),
        .rst         (rst),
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

    // The kit's macro model ORs a write into the old word. The silicon overwrites it,
    // so the bench clears the word just before each write.
    always @(negedge clk) begin
        if (u_store.memory_ce && u_store.f_valid) begin
            u_store.u_fac0.u_macro.mem[u_store.memory_addr] = '0;
            u_store.u_fac1.u_macro.mem[u_store.memory_addr] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Traffic modes
    // ------------------------------------------------------------------------

    localparam int MODE_FULL   = 0;
    localparam int MODE_RANDOM = 1;

    int          mode = MODE_FULL;
    int          offer_end = 0;
    int          gap = 0;
    int          stall = 0;
    logic        sink_hold = 1'b0;
    int unsigned seed = 32'h5eed_f00d;
    longint      cycle = 0;

    function automatic int unsigned draw(int unsigned range);
        seed = seed * 32'd1664525 + 32'd1013904223;
        return (seed >> 8) % range;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int     factor_queue [$];
    int     store_queue [$];
    longint admitted_at [MAX_VECTORS];
    int     errors = 0;
    int     factor_checked = 0;
    int     store_checked = 0;
    int     outstanding = 0;
    int     latency_min = 1 << 30;
    int     latency_max = 0;
    int     store_latency_min = 1 << 30;
    int     store_latency_max = 0;
    longint last_admit = -1;
    int     full_intervals = 0;
    int     full_interval_errors = 0;
    logic   s_held = 1'b0;
    logic   rst_previous = 1'b1;
    int     factor_lost = 0;
    int     max_outstanding = 0;
    int     rephased = 0;
    int     credit_stalls = 0;
    int     store_lost = 0;
    logic [266:0] s_previous;

    function automatic logic [266:0] expected_bundle(int index);
        return vector_expect[index][266:0];
    endfunction

    task automatic report_mismatch(string where, int index, logic [266:0] seen);
        logic [266:0] want;
        want = expected_bundle(index);
        errors++;
        if (errors <= 10) begin
            $display("MISMATCH %s vector %0d at cycle %0d", where, index, cycle);
            $display("  tag  seen %03h want %03h", seen[266:256], want[266:256]);
            $display("  r    seen %016h want %016h", seen[255:192], want[255:192]);
            $display("  l_im seen %024h want %024h", seen[191:96], want[191:96]);
            $display("  l_re seen %024h want %024h", seen[95:0], want[95:0]);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // Outputs are registers, so they may still be valid in the first cycle of reset
        rst_previous <= rst;
        if (rst) begin
            factor_lost += factor_queue.size();
            store_lost  += store_queue.size();
            factor_queue.delete();
            store_queue.delete();
            outstanding = 0;
            last_admit  = -1;
            if (rst_previous && (f_valid || s_valid || g_ready)) begin
                $display("ERROR valid or ready during reset at cycle %0d", cycle);
                errors++;
            end
        end else begin
            // Admission
            if (g_valid && g_ready) begin
                if (outstanding >= 8) begin
                    $display("ERROR admission with %0d entries outstanding at cycle %0d", outstanding, cycle);
                    errors++;
                end
                if (!credit_take) begin
                    $display("ERROR admission without credit_take at cycle %0d", cycle);
                    errors++;
                end
                outstanding++;
                if (outstanding > max_outstanding)
                    max_outstanding = outstanding;
                if (!busy && u_factor.phase != 4'd15)
                    rephased++;
                factor_queue.push_back(offer_index);
                store_queue.push_back(offer_index);
                admitted_at[offer_index] = cycle;
                if (mode == MODE_FULL && !sink_hold && last_admit >= 0) begin
                    full_intervals++;
                    if (cycle - last_admit != 16) begin
                        full_interval_errors++;
                        errors++;
                        if (full_interval_errors <= 5)
                            $display("ERROR admission interval %0d at cycle %0d", cycle - last_admit, cycle);
                    end
                end
                last_admit = cycle;
            end

            if (g_valid && !credit_ok)
                credit_stalls++;

            // Factor unit output
            if (f_valid) begin
                if (factor_queue.size() == 0) begin
                    $display("ERROR f_valid with no TH admitted at cycle %0d", cycle);
                    errors++;
                end else begin
                    int index;
                    int latency;
                    index = factor_queue.pop_front();
                    latency = int'(cycle - admitted_at[index]);
                    if (latency < latency_min)
                        latency_min = latency;
                    if (latency > latency_max)
                        latency_max = latency;
                    if ({f_tag, f_r, f_l_im, f_l_re} !== expected_bundle(index))
                        report_mismatch("factor_unit", index, {f_tag, f_r, f_l_im, f_l_re});
                    factor_checked++;
                end
            end

            // Store output
            if (s_held && {s_tag, s_r, s_l_im, s_l_re} !== s_previous) begin
                $display("ERROR s bundle changed while waiting at cycle %0d", cycle);
                errors++;
            end
            s_held     = s_valid && !s_ready;
            s_previous = {s_tag, s_r, s_l_im, s_l_re};
            if (s_valid && s_ready) begin
                if (store_queue.size() == 0) begin
                    $display("ERROR s_valid with no TH admitted at cycle %0d", cycle);
                    errors++;
                end else begin
                    int index;
                    int latency;
                    index = store_queue.pop_front();
                    latency = int'(cycle - admitted_at[index]);
                    if (latency < store_latency_min)
                        store_latency_min = latency;
                    if (latency > store_latency_max)
                        store_latency_max = latency;
                    if ({s_tag, s_r, s_l_im, s_l_re} !== expected_bundle(index))
                        report_mismatch("factor_store", index, {s_tag, s_r, s_l_im, s_l_re});
                    store_checked++;
                end
                outstanding--;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            g_valid <= 1'b0;
        end else begin
            logic accepted;
            accepted = g_valid && g_ready;
            if (accepted)
                offer_index <= offer_index + 1;
            if (accepted || !g_valid) begin
                if (gap > 0) begin
                    gap     <= gap - 1;
                    g_valid <= 1'b0;
                end else begin
                    g_valid <= (accepted ? offer_index + 1 : offer_index) < offer_end;
                    if (accepted && mode == MODE_RANDOM) begin
                        g_valid <= 1'b0;
                        case (draw(8))
                            0, 1, 2: gap <= 0;
                            3, 4, 5: gap <= draw(24);
                            6:       gap <= 16 + draw(64);
                            default: gap <= 80 + draw(160);
                        endcase
                    end
                end
            end
        end

        if (sink_hold) begin
            s_ready <= 1'b0;
        end else if (mode == MODE_FULL) begin
            s_ready <= 1'b1;
        end else if (stall > 0) begin
            stall   <= stall - 1;
            s_ready <= 1'b0;
        end else begin
            if (draw(200) == 0)
                stall <= 40 + draw(400);
            s_ready <= draw(10) < 7;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((offer_index < offer_end || factor_queue.size() != 0 || store_queue.size() != 0)
               && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("ERROR traffic did not drain within %0d cycles", limit);
            errors++;
        end
        repeat (20) @(posedge clk);
    endtask


    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        $display("%0d vectors", vector_count);
        if (vector_count < 1000) begin
            $display("ERROR too few vectors");
            errors++;
        end

        // Full rate, sink always ready
        mode      = MODE_FULL;
        offer_end = vector_count;
        drain(vector_count * 40 + 1000);
        $display("full rate: %0d admission intervals, %0d not 16 cycles", full_intervals, full_interval_errors);
        if (full_intervals != vector_count - 1)
            errors++;
        $display("TH latency at full rate, admission to f_valid: min %0d max %0d cycles", latency_min, latency_max);
        $display("TH latency at full rate, admission to s_valid taken: min %0d max %0d cycles",
                 store_latency_min, store_latency_max);

        // Random gaps and a sink that stalls
        mode           = MODE_RANDOM;
        offer_index    = 0;
        offer_end      = vector_count;
        latency_min    = 1 << 30;
        latency_max    = 0;
        drain(vector_count * 400 + 1000);
        $display("random traffic: latency to f_valid min %0d max %0d cycles", latency_min, latency_max);
        $display("random traffic: %0d admissions restarted the frame, %0d cycles waited for credit, %0d entries outstanding at most",
                 rephased, credit_stalls, max_outstanding);
        if (rephased == 0 || credit_stalls == 0 || max_outstanding != 8) begin
            $display("ERROR random traffic missed the idle restart or the credit limit");
            errors++;
        end

        // Reset in the middle of full-rate traffic, with TH in the loop and in the store
        sink_hold   = 1'b1;
        mode        = MODE_FULL;
        offer_index = 0;
        offer_end   = 400;
        last_admit  = -1;
        repeat (150) @(posedge clk);
        $display("reset with %0d TH in the loop and %0d in the store", factor_queue.size(),
                 store_queue.size() - factor_queue.size());
        if (factor_queue.size() < 2 || store_queue.size() == factor_queue.size()) begin
            $display("ERROR reset did not meet TH in both the loop and the store");
            errors++;
        end
        @(negedge clk) rst = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        sink_hold = 1'b0;
        offer_end = 800;
        drain(40000);

        $display("checked %0d factor_unit outputs and %0d factor_store outputs", factor_checked, store_checked);
        if (factor_checked != 2 * vector_count + 800 - factor_lost ||
            store_checked != 2 * vector_count + 800 - store_lost) begin
            $display("ERROR expected %0d and %0d checks", 2 * vector_count + 800 - factor_lost,
                     2 * vector_count + 800 - store_lost);
            errors++;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #(889.0 * 3000000);
        $display("ERROR time-out");
        $display("BENCH FAIL (time-out)");
        $finish;
    end

endmodule
