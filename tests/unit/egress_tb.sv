// ----------------------------------------------------------------------------
// egress_tb.sv
// Unit testbench of rpt_egress
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module egress_tb;

    // ------------------------------------------------------------------------
    // Clock and signals
    // ------------------------------------------------------------------------

    // Drives at the falling edge (t+5), checks at t+8.
    logic clk = 1'b0;

    always #5 clk = ~clk;

    logic        rst = 1'b1;
    logic        flush = 1'b0;
    logic        q_valid = 1'b0;
    logic [31:0] q_data = '0;
    logic        q_last = 1'b0;
    logic        q_ready;
    logic        rpt_valid;
    logic [31:0] rpt_data;
    logic        rpt_last;
    logic        rpt_ready = 1'b0;
    logic        egress_empty;
    logic        last_sent;

    rpt_egress u_egress (
        .clk          (clk),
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

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    logic [32:0] in_flight[$];

    int errors = 0;
    int checks = 0;
    int pushed = 0;
    int sent = 0;
    int lasts_sent = 0;
    int last_pulses = 0;
    int push_percent = 100;
    int ready_percent = 100;
    int word_count = 0;
    logic last_due = 1'b0;
    logic held_valid = 1'b0;
    logic [32:0] held_word = '0;

    task automatic check(input bit cond, input string what);
        checks++;
        if (!cond) begin
            errors++;
            $display("CHECK FAIL at %0t: %s", $time, what);
        end
    endtask

    // Quantizer stand-in: a word a cycle at push_percent, last on every 7th
    always begin
        @(negedge clk);
        if (q_valid && !q_ready) begin
            // held until accepted
        end else if (!rst && !flush && ($urandom_range(99, 0) < push_percent)) begin
            q_valid = 1'b1;
            q_data = $urandom();
            q_last = (word_count % 7) == 6;
            word_count++;
        end else begin
            q_valid = 1'b0;
        end
        rpt_ready = ($urandom_range(99, 0) < ready_percent);
    end

    always begin
        @(negedge clk);
        #3;
        // Pulse for the last word transferred at the previous edge
        check(last_sent == last_due, "last_sent follows a transferred last word");
        last_due = rpt_valid & rpt_ready & rpt_last & !rst & !flush;
        if (last_sent)
            last_pulses++;

        if (held_valid && !rst && !flush)
            check(rpt_valid && ({rpt_last, rpt_data} == held_word), "word held while not ready");
        held_valid = rpt_valid & !rpt_ready & !rst & !flush;
        held_word = {rpt_last, rpt_data};

        check(!(q_ready && (rst || flush)), "q_ready low in reset and flush");
        if (!rst && !flush) begin
            check(egress_empty == (in_flight.size() == 0),
                  $sformatf("egress_empty %b with %0d words held", egress_empty, in_flight.size()));
            if (rpt_valid && rpt_ready) begin
                if (in_flight.size() == 0) begin
                    check(1'b0, "word out with none in");
                end else begin
                    logic [32:0] w;
                    w = in_flight.pop_front();
                    check({rpt_last, rpt_data} == w, $sformatf("word %0d order and value", sent));
                end
                sent++;
                if (rpt_last)
                    lasts_sent++;
            end
            if (q_valid && q_ready) begin
                in_flight.push_back({q_last, q_data});
                pushed++;
            end
        end
    end

    // Reset or flush for a number of cycles, from t+6; all held words go.
    task automatic pulse_clear(input bit is_flush, input int cycles);
        @(negedge clk);
        #1;
        if (is_flush)
            flush = 1'b1;
        else
            rst = 1'b1;
        #2.5;
        in_flight.delete();
        repeat (cycles) @(negedge clk);
        #1;
        flush = 1'b0;
        rst = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    initial begin
        int sent_before;

        repeat (3) @(negedge clk);
        #3;
        check(!rpt_valid && egress_empty && !q_ready, "idle in reset");
        #3;
        rst = 1'b0;

        // Fill with the port stalled: eight in the FIFO and one at the port
        push_percent = 100;
        ready_percent = 0;
        repeat (30) @(negedge clk);
        #3;
        check(pushed == 9, $sformatf("stalled port holds %0d words, expected 9", pushed));
        check(!q_ready && rpt_valid, "full with the port stalled");

        // Full rate both sides
        ready_percent = 100;
        repeat (200) @(negedge clk);
        sent_before = sent;
        repeat (100) @(negedge clk);
        check(sent - sent_before >= 99, $sformatf("full rate: %0d words in 100 cycles", sent - sent_before));

        // Random on both sides
        push_percent = 60;
        ready_percent = 50;
        repeat (2000) @(negedge clk);

        // Drain and idle
        push_percent = 0;
        ready_percent = 100;
        repeat (20) @(negedge clk);
        #3;
        check(egress_empty && !rpt_valid, "drained");

        // Flush with words held, then traffic again
        push_percent = 100;
        ready_percent = 0;
        repeat (12) @(negedge clk);
        pulse_clear(1'b1, 1);
        #2;
        check(egress_empty && !rpt_valid, "empty after flush");
        push_percent = 70;
        ready_percent = 70;
        repeat (300) @(negedge clk);

        // Reset in mid-stream, and a push in the first cycle after it
        pulse_clear(1'b0, 3);
        #2;
        check(egress_empty && !rpt_valid, "empty after reset");
        push_percent = 100;
        ready_percent = 80;
        repeat (300) @(negedge clk);

        push_percent = 0;
        ready_percent = 100;
        repeat (20) @(negedge clk);
        #3;
        check(egress_empty, "drained at the end");
        check(lasts_sent > 20 && last_pulses == lasts_sent,
              $sformatf("%0d last words sent, %0d last_sent pulses", lasts_sent, last_pulses));
        $display("%0d words in, %0d out, %0d checks, %0d errors", pushed, sent, checks, errors);
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #1ms;
        $display("CHECK FAIL: time-out");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
