// ----------------------------------------------------------------------------
// sinr_tb.sv
// SINR unit testbench against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sinr_tb;

    localparam int MAX_RECORDS = 4096;
    localparam int LATENCY_MAX = 40;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [191:0] cfg_hyp = '0;
    logic [23:0]  cfg_sigma2 = '0;
    logic         s_valid = 1'b0;
    logic         s_ready;
    logic [95:0]  s_l_re = '0;
    logic [95:0]  s_l_im = '0;
    logic [63:0]  s_r = '0;
    logic [10:0]  s_tag = '0;
    logic         t_valid;
    logic         t_ready = 1'b1;
    logic [55:0]  t_val;
    logic [10:0]  t_tag;

    always #0.4445 clk = ~clk;

    sinr_unit dut (
        .clk        (clk),
        .rst        (rst),
        .cfg_hyp    (cfg_hyp),
        .cfg_sigma2 (cfg_sigma2),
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

    logic [343:0] records [MAX_RECORDS];

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    logic [343:0] expect_queue [$];
    longint       cycle = 0;
    longint       sent_cycle [$];
    int           errors = 0;
    int           checked = 0;
    int           voids = 0;
    int           near_checked = 0;
    int           corrupt = 0;
    int           max_latency = 0;
    bit           stall = 1'b0;
    longint       first_take;
    longint       previous_take;
    int           group_count;
    int           interval_errors = 0;
    int           group_index = 0;
    int           accepted = 0;
    int           target;
    logic [343:0] current;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!rst && s_valid && s_ready) begin
            sent_cycle.push_back(cycle);
            expect_queue.push_back(current);
            if (group_count != 0 && !stall && cycle - previous_take != 16) begin
                $display("ERROR: TH accepted %0d cycles after the previous one", cycle - previous_take);
                interval_errors++;
            end
            if (group_count == 0) begin
                first_take = cycle;
            end
            previous_take = cycle;
            group_count++;
            accepted++;
        end
        if (!rst && t_valid && t_ready) begin
            logic [343:0] record;
            logic [55:0]  want;
            int           latency;
            if (expect_queue.size() == 0) begin
                $display("ERROR: output with no TH outstanding, tag %h", t_tag);
                errors++;
            end else begin
                record = expect_queue.pop_front();
                latency = int'(cycle - sent_cycle.pop_front());
                if (!stall && latency > max_latency) begin
                    max_latency = latency;
                end
                want = record[55:0];
                if (corrupt != 0 && checked == 100) begin
                    want[0] = ~want[0];
                end
                if (t_tag !== record[322:312]) begin
                    $display("ERROR: tag %h, expected %h", t_tag, record[322:312]);
                    errors++;
                end else if (record[312]) begin
                    voids++;
                end else if (t_val !== want) begin
                    $display("ERROR: TH %0d tag %h t %h, expected %h", checked, t_tag, t_val, want);
                    errors++;
                end
                if (record[337]) begin
                    int target;
                    int got;
                    target = int'(record[336:323]);
                    got = int'(t_val[13:0]);
                    $display("review case: codeword 2 t = %0d, log2(21) * 1024 = %0d", got, target);
                    if (got < target - 100 || got > target + 100) begin
                        $display("ERROR: review case off by more than 100");
                        errors++;
                    end
                    near_checked++;
                end
                checked++;
            end
        end
    end

    always @(posedge clk) begin
        t_ready <= stall ? ($urandom_range(0, 3) == 0) : 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic drain();
        int wait_cycles = 0;
        while (expect_queue.size() != 0 && wait_cycles < 100000) begin
            @(posedge clk);
            wait_cycles++;
        end
        if (expect_queue.size() != 0) begin
            $display("ERROR: %0d TH never left the unit", expect_queue.size());
            errors++;
            expect_queue.delete();
        end
    endtask


    initial begin
        int index;
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        $readmemh("tests/cases/unit_sinr/sinr_vectors.hex", records);
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        index = 0;
        while (records[index][343:340] != 4'hF) begin
            logic [343:0] record;
            record = records[index];
            if (record[343:340] == 4'h2) begin
                drain();
                cfg_hyp    <= record[191:0];
                cfg_sigma2 <= record[215:192];
                stall      = record[216];
                repeat (4) @(posedge clk);
                group_count = 0;
                group_index++;
                index++;
            end else if (record[343:340] == 4'h1) begin
                target = accepted + 1;
                current = record;
                s_valid <= 1'b1;
                s_l_re  <= record[151:56];
                s_l_im  <= record[247:152];
                s_r     <= record[311:248];
                s_tag   <= record[322:312];
                while (accepted != target) begin
                    @(negedge clk);
                end
                s_valid <= 1'b0;
                index++;
                if (records[index][343:340] != 4'h1 && !stall) begin
                    $display("group %0d: %0d TH accepted in %0d cycles", group_index, group_count,
                             previous_take - first_take + 1);
                end
            end else begin
                $display("ERROR: unknown record %0d", index);
                errors++;
                index++;
            end
        end
        drain();
        errors += interval_errors;
        $display("checked %0d TH (%0d void, %0d review case), worst latency %0d cycles",
                 checked, voids, near_checked, max_latency);
        if (max_latency > LATENCY_MAX) begin
            $display("ERROR: latency above %0d", LATENCY_MAX);
            errors++;
        end
        if (checked < 1000 || near_checked != 1) begin
            $display("ERROR: too few TH checked");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
