// ----------------------------------------------------------------------------
// control_tb.sv
// Unit testbench of reg_port and pass_ctrl
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module control_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk       = 1'b0;
    logic ctl_clk   = 1'b0;
    logic rst_n     = 1'b0;
    logic ctl_rst_n = 1'b0;

    // 889 ps and 4 ns, with no fixed phase between them
    always begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end

    initial begin
        #1.37;
        forever begin
            #2.0 ctl_clk = ~ctl_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         rst;
    logic         ctl_rst;

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [7:0]   reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_irq;

    logic [8:0]   cfg_num_tones;
    logic [3:0]   cfg_num_hyp;
    logic [4:0]   cfg_sb_size;
    logic [23:0]  cfg_sigma2;
    logic [239:0] cfg_thresh;
    logic [191:0] cfg_hyp;
    logic         start_req;
    logic         abort_toggle;

    logic         start_ack;
    logic         pass_busy;
    logic         done_toggle;
    logic         captured_toggle;
    logic         frame_err_toggle;
    logic         tag_err_toggle;
    logic         setup_err_toggle;
    logic         aborted_toggle;
    logic [11:0]  done_drop_count;
    logic [7:0]   done_pass_count;

    logic         ingress_done  = 1'b0;
    logic         ingress_end   = 1'b0;
    logic         th_void       = 1'b0;
    logic [12:0]  void_total    = '0;
    logic         egress_empty  = 1'b1;
    logic         frame_err     = 1'b0;
    logic         tag_err       = 1'b0;
    logic         th_retired    = 1'b0;
    logic         rpt_last_sent = 1'b0;

    logic         pass_start;
    logic         pass_run;
    logic         quant_start;
    logic         flush;
    logic [7:0]   pass_seq;
    logic [8:0]   num_tones;
    logic [3:0]   num_hyp;
    logic [4:0]   sb_size;
    logic [23:0]  sigma2;
    logic [239:0] thresh;
    logic [191:0] hyp_cfg;
    logic [11:0]  drop_count;

    reset_sync u_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    reset_sync u_ctl_rst_sync (
        .clk   (ctl_clk),
        .rst_n (ctl_rst_n),
        .rst   (ctl_rst)
    );

    reg_port u_regs (
        .ctl_clk          (ctl_clk),
        .ctl_rst          (ctl_rst),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_irq          (reg_irq),
        .cfg_num_tones    (cfg_num_tones),
        .cfg_num_hyp      (cfg_num_hyp),
        .cfg_sb_size      (cfg_sb_size),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_thresh       (cfg_thresh),
        .cfg_hyp          (cfg_hyp),
        .start_req        (start_req),
        .abort_toggle     (abort_toggle),
        .pass_rst         (rst),
        .start_ack        (start_ack),
        .pass_busy        (pass_busy),
        .done_toggle      (done_toggle),
        .captured_toggle  (captured_toggle),
        .frame_err_toggle (frame_err_toggle),
        .tag_err_toggle   (tag_err_toggle),
        .setup_err_toggle (setup_err_toggle),
        .aborted_toggle   (aborted_toggle),
        .done_drop_count  (done_drop_count),
        .done_pass_count  (done_pass_count)
    );

    pass_ctrl u_pass (
        .clk              (clk),
        .rst              (rst),
        .ctl_rst          (ctl_rst),
        .start_req        (start_req),
        .abort_toggle     (abort_toggle),
        .cfg_num_tones    (cfg_num_tones),
        .cfg_num_hyp      (cfg_num_hyp),
        .cfg_sb_size      (cfg_sb_size),
        .cfg_sigma2       (cfg_sigma2),
        .cfg_thresh       (cfg_thresh),
        .cfg_hyp          (cfg_hyp),
        .start_ack        (start_ack),
        .pass_busy        (pass_busy),
        .done_toggle      (done_toggle),
        .captured_toggle  (captured_toggle),
        .frame_err_toggle (frame_err_toggle),
        .tag_err_toggle   (tag_err_toggle),
        .setup_err_toggle (setup_err_toggle),
        .aborted_toggle   (aborted_toggle),
        .done_drop_count  (done_drop_count),
        .done_pass_count  (done_pass_count),
        .ingress_done     (ingress_done),
        .ingress_drop_count (void_total),
        .frame_err        (frame_err),
        .tag_err          (tag_err),
        .th_retired       (th_retired),
        .rpt_last_sent    (rpt_last_sent),
        .egress_empty     (egress_empty),
        .pass_start       (pass_start),
        .pass_run         (pass_run),
        .quant_start      (quant_start),
        .flush            (flush),
        .pass_seq         (pass_seq),
        .num_tones        (num_tones),
        .num_hyp          (num_hyp),
        .sb_size          (sb_size),
        .sigma2           (sigma2),
        .thresh           (thresh),
        .hyp_cfg          (hyp_cfg),
        .drop_count       (drop_count)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    localparam logic [7:0] ID         = 8'h00;
    localparam logic [7:0] CTRL       = 8'h01;
    localparam logic [7:0] STATUS     = 8'h02;
    localparam logic [7:0] IRQ_EN     = 8'h03;
    localparam logic [7:0] PASS_CFG   = 8'h04;
    localparam logic [7:0] SIGMA2     = 8'h05;
    localparam logic [7:0] DROP_COUNT = 8'h06;
    localparam logic [7:0] PASS_COUNT = 8'h07;
    localparam logic [7:0] THRESH0    = 8'h08;
    localparam logic [7:0] THRESH7    = 8'h0F;
    localparam logic [7:0] HYP_CFG0   = 8'h10;
    localparam logic [7:0] HYP_CFG11  = 8'h1B;

    localparam int ST_BUSY      = 0;
    localparam int ST_PENDING   = 1;
    localparam int ST_DONE      = 2;
    localparam int ST_ABORTED   = 3;
    localparam int ST_FRAME_ERR = 4;
    localparam int ST_TAG_ERR   = 5;
    localparam int ST_SETUP_ERR = 6;

    int errors = 0;
    int checks = 0;

    task automatic check_eq(input string label, input logic [31:0] actual, input logic [31:0] expected);
        checks++;
        if (actual !== expected) begin
            errors++;
            $display("MISMATCH %s: got %h, expected %h at %0t", label, actual, expected, $time);
        end
    endtask

    // Ingress done is a level held from the pass's last entry to the next
    // pass start, as the ingress gives it
    always @(posedge clk) begin
        ingress_done <= (ingress_done | ingress_end) & ~(rst | flush | pass_start);
        if (rst | flush | pass_start) begin
            void_total <= '0;
        end else if (th_void) begin
            void_total <= void_total + 1'b1;
        end
    end

    // Compute-side event counters
    int flush_count = 0;
    int start_count = 0;
    int quant_count = 0;
    int ack_rises   = 0;
    logic start_ack_last = 1'b0;

    always @(posedge clk) begin
        #0.05;
        if (flush) begin
            flush_count++;
        end
        if (pass_start) begin
            start_count++;
        end
        if (quant_start) begin
            quant_count++;
        end
        if (start_ack & ~start_ack_last) begin
            ack_rises++;
        end
        start_ack_last = start_ack;
    end

    // Acknowledge lasts one cycle, never in control reset, and carries no
    // write data. A START that takes effect is acknowledged only after
    // compute accepted it, and one met by a held start makes no handshake.
    logic ack_last         = 1'b0;
    logic req_last         = 1'b0;
    logic held_at_request  = 1'b0;
    int   ack_count        = 0;
    int   rises_at_request = 0;

    // The port decides at the edge after the request rises, so the held
    // start is sampled at the falling edge before it
    logic req_last_fall = 1'b0;

    always @(negedge ctl_clk) begin
        if (reg_req & ~req_last_fall) begin
            held_at_request = u_regs.start_pending;
        end
        req_last_fall = reg_req;
    end

    always @(posedge ctl_clk) begin
        #0.1;
        if (reg_req & ~req_last) begin
            rises_at_request = ack_rises;
        end
        if (reg_ack) begin
            ack_count++;
            check_eq("ack lasts one cycle", 32'(ack_last), 32'd0);
            check_eq("no ack in control reset", 32'(ctl_rst), 32'd0);
            if (reg_we) begin
                check_eq("write ack carries zero data", reg_rdata, 32'd0);
            end
            if (reg_we & (reg_addr == CTRL) & reg_wdata[0] & ~held_at_request) begin
                check_eq("START acked after compute accepted", 32'(ack_rises > rises_at_request), 32'd1);
            end
            if (reg_we & (reg_addr == CTRL) & reg_wdata[0] & held_at_request) begin
                check_eq("held START makes no handshake", 32'(ack_rises - rises_at_request), 32'd0);
            end
        end
        ack_last = reg_ack;
        req_last = reg_req;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // Returns the cycles waited for the ack, or -1 after the limit with the
    // request withdrawn
    task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input int limit, output int waited);
        @(posedge ctl_clk);
        #0.3;
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        waited    = -1;
        rdata     = 'x;
        for (int cycle = 0; cycle < limit; cycle++) begin
            @(negedge ctl_clk);
            if (reg_ack) begin
                rdata  = reg_rdata;
                waited = cycle;
                break;
            end
        end
        @(posedge ctl_clk);
        #0.3;
        reg_req = 1'b0;
        reg_we  = 1'b0;
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        int          waited;
        reg_access(1'b1, addr, wdata, rdata, 400, waited);
        check_eq($sformatf("write %h acked", addr), 32'(waited >= 0), 32'd1);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
        int waited;
        reg_access(1'b0, addr, 32'd0, rdata, 400, waited);
        check_eq($sformatf("read %h acked", addr), 32'(waited >= 0), 32'd1);
    endtask

    task automatic read_check(input string label, input logic [7:0] addr, input logic [31:0] expected);
        logic [31:0] rdata;
        reg_read(addr, rdata);
        check_eq(label, rdata, expected);
    endtask

    task automatic status_bit(input string label, input int index, input logic expected);
        logic [31:0] rdata;
        reg_read(STATUS, rdata);
        check_eq(label, 32'(rdata[index]), 32'(expected));
    endtask

    // ------------------------------------------------------------------------
    // Compute-side stimulus
    // ------------------------------------------------------------------------

    task automatic pulse(ref logic signal_ref);
        @(posedge clk);
        #0.1;
        signal_ref = 1'b1;
        @(posedge clk);
        #0.1;
        signal_ref = 1'b0;
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_ctl(input int cycles);
        repeat (cycles) @(posedge ctl_clk);
    endtask

    task automatic wait_run();
        wait (pass_run === 1'b1);
        wait_clk(2);
    endtask

    // Runs the pass in RUN through ingress and retirement up to quant_start
    task automatic drain_pass(input int voids);
        int quant_before;
        quant_before = quant_count;
        wait_run();
        for (int v = 0; v < voids; v++) begin
            pulse(th_void);
        end
        pulse(ingress_end);
        for (int n = 0; n < int'(u_pass.num_th); n++) begin
            pulse(th_retired);
        end
        wait_clk(4);
        check_eq("quantizer started once", 32'(quant_count - quant_before), 32'd1);
    endtask

    task automatic finish_pass();
        pulse(rpt_last_sent);
    endtask

    task automatic compute_reset(input int cycles);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        wait_clk(cycles);
        #0.2;
        rst_n = 1'b1;
    endtask

    task automatic control_reset(input int cycles);
        @(posedge ctl_clk);
        #0.7;
        ctl_rst_n = 1'b0;
        wait_ctl(cycles);
        #0.7;
        ctl_rst_n = 1'b1;
    endtask

    // Setup of two tones, one hypothesis, one tone a subband
    localparam logic [31:0] SMALL_CFG = {3'b0, 5'd1, 4'b0, 4'd1, 7'b0, 9'd2};

    // Returns once the capture has cleared START_PENDING, since a START
    // written before that is ignored
    task automatic start_small_pass();
        reg_write(PASS_CFG, SMALL_CFG);
        reg_write(CTRL, 32'h1);
        wait_run();
        wait_ctl(6);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic test_registers();
        logic [31:0] rdata;
        int          waited;

        read_check("ID", ID, 32'h4351_4903);
        read_check("PASS_CFG default", PASS_CFG, {3'b0, 5'd15, 4'b0, 4'd12, 7'b0, 9'd273});
        read_check("SIGMA2 default", SIGMA2, 32'h0000_1000);
        read_check("THRESH0 default", THRESH0, {16'd960, 16'd624});
        read_check("THRESH7 default", THRESH7, {16'd0, 16'd22752});
        read_check("HYP_CFG11 default", HYP_CFG11, 32'h0000_AE47);
        read_check("STATUS after reset", STATUS, 32'h0);
        read_check("CTRL reads zero", CTRL, 32'h0);

        reg_write(SIGMA2, 32'hFF12_3456);
        read_check("SIGMA2 read back", SIGMA2, 32'h0012_3456);
        reg_write(THRESH7, 32'hFFFF_FFFF);
        read_check("THRESH7 upper half unused", THRESH7, 32'h0000_FFFF);
        reg_write(HYP_CFG0, 32'h1234_5678);
        read_check("HYP_CFG0 read back", HYP_CFG0, 32'h0000_5678);
        reg_write(HYP_CFG0, 32'h0000_AE47);
        reg_write(ID, 32'h0);
        read_check("ID write ignored", ID, 32'h4351_4903);
        reg_write(8'h40, 32'hFFFF_FFFF);
        read_check("unmapped reads zero", 8'h40, 32'h0);
        reg_write(IRQ_EN, 32'hFFFF_FFFF);
        read_check("IRQ_EN fields", IRQ_EN, 32'h0000_007C);

        // Earliest ack is the cycle after the request is sampled
        reg_access(1'b0, ID, 32'd0, rdata, 10, waited);
        check_eq("read ack latency", 32'(waited), 32'd1);
    endtask

    // A START written while compute is in reset waits for compute to accept
    task automatic test_start_in_compute_reset();
        logic [31:0] rdata;
        int          waited;
        int          rises_before;

        rises_before = ack_rises;
        @(posedge clk);
        rst_n = 1'b0;
        fork
            begin
                reg_access(1'b1, CTRL, 32'h1, rdata, 600, waited);
            end
            begin
                wait_ctl(60);
                check_eq("start not acked in compute reset", 32'(ack_rises - rises_before), 32'd0);
                check_eq("request held in compute reset", 32'(reg_req & start_req), 32'd1);
                rst_n = 1'b1;
            end
        join
        check_eq("start acked after compute release", 32'(waited > 60), 32'd1);
        check_eq("compute accepted before the ack", 32'(ack_rises - rises_before), 32'd1);
        wait_run();
        check_eq("pass started once", 32'(start_count), 32'd1);
        status_bit("BUSY while running", ST_BUSY, 1'b1);
        status_bit("START_PENDING cleared at capture", ST_PENDING, 1'b0);
        check_eq("captured NUM_TH", 32'(u_pass.num_th), 32'd2);
        check_eq("captured subband count", 32'(u_pass.subband_count), 32'd2);
        check_eq("captured SIGMA2", 32'(sigma2), 32'h12_3456);
    endtask

    task automatic test_pass_done();
        reg_write(STATUS, 32'h7C);
        reg_write(IRQ_EN, 32'h4);
        drain_pass(1);
        check_eq("drop count", 32'(drop_count), 32'd1);
        status_bit("BUSY in drain", ST_BUSY, 1'b1);
        finish_pass();
        wait_ctl(8);
        status_bit("DONE set", ST_DONE, 1'b1);
        status_bit("BUSY cleared", ST_BUSY, 1'b0);
        read_check("PASS_COUNT", PASS_COUNT, 32'd1);
        read_check("DROP_COUNT", DROP_COUNT, 32'd1);
        check_eq("irq raised by DONE", 32'(reg_irq), 32'd1);
        reg_write(STATUS, 32'h4);
        wait_ctl(2);
        check_eq("irq cleared by W1C", 32'(reg_irq), 32'd0);
        status_bit("DONE cleared by W1C", ST_DONE, 1'b0);
    endtask

    // Write answered in the earliest cycle and ignored, as under the setup lock
    task automatic write_ignored(input string label, input logic [7:0] addr,
                                 input logic [31:0] wdata);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        int          waited;
        reg_read(addr, old_value);
        reg_access(1'b1, addr, wdata, rdata, 20, waited);
        check_eq({label, " acked at once"}, 32'(waited), 32'd1);
        reg_read(addr, new_value);
        check_eq({label, " ignored"}, new_value, old_value);
    endtask

    // While a start is held, captured-register writes and a START are
    // answered at once and ignored, and reads and other registers are served
    task automatic test_pending_and_lock();
        logic [31:0] rdata;
        int          waited;
        int          flushes_before;
        int          starts_before;
        int          rises_before;

        start_small_pass();
        drain_pass(0);
        reg_write(SIGMA2, 32'h0000_0777);
        read_check("write with no start held lands", SIGMA2, 32'h0000_0777);
        check_eq("running pass keeps its SIGMA2", 32'(sigma2), 32'h12_3456);
        reg_write(CTRL, 32'h1);
        status_bit("START_PENDING while pass drains", ST_PENDING, 1'b1);
        check_eq("pending held in compute", 32'(u_pass.start_pending), 32'd1);
        read_check("locked register still reads", SIGMA2, 32'h0000_0777);
        reg_write(IRQ_EN, 32'h4);
        read_check("IRQ_EN written under the lock", IRQ_EN, 32'h4);
        reg_write(IRQ_EN, 32'h0);

        // Every captured register
        starts_before = start_count;
        rises_before  = ack_rises;
        write_ignored("locked PASS_CFG", PASS_CFG, {3'b0, 5'd3, 4'b0, 4'd5, 7'b0, 9'd7});
        write_ignored("locked SIGMA2", SIGMA2, 32'h0000_0999);
        for (int n = 0; n < 8; n++) begin
            write_ignored($sformatf("locked THRESH%0d", n), THRESH0 + 8'(n),
                          32'h1357_2468 + 32'(n));
        end
        for (int h = 0; h < 12; h++) begin
            write_ignored($sformatf("locked HYP_CFG%0d", h), HYP_CFG0 + 8'(h),
                          32'h0000_1234 + 32'(h));
        end

        // A further START, alone and with an ABORT that comes after the
        // quantizer has started and so has no effect
        flushes_before = flush_count;
        reg_access(1'b1, CTRL, 32'h1, rdata, 20, waited);
        check_eq("further START acked at once", 32'(waited), 32'd1);
        reg_access(1'b1, CTRL, 32'h3, rdata, 20, waited);
        check_eq("further START and ABORT acked at once", 32'(waited), 32'd1);
        wait_ctl(8);
        check_eq("late ABORT does not flush", 32'(flush_count - flushes_before), 32'd0);
        status_bit("late ABORT sets nothing", ST_ABORTED, 1'b0);
        status_bit("START_PENDING kept by further START", ST_PENDING, 1'b1);
        check_eq("locked accesses make no handshake", 32'(ack_rises - rises_before), 32'd0);
        check_eq("locked accesses start nothing", 32'(start_count - starts_before), 32'd0);

        egress_empty = 1'b0;
        finish_pass();
        wait_clk(30);
        check_eq("capture waits for the egress", 32'(start_count - starts_before), 32'd0);
        egress_empty = 1'b1;
        wait_run();
        wait_ctl(6);
        check_eq("pending start captured", 32'(start_count - starts_before), 32'd1);
        check_eq("capture took the value at START", 32'(sigma2), 32'h777);
        check_eq("capture took PASS_CFG at START", 32'(num_tones), 32'd2);
        status_bit("START_PENDING cleared by its capture", ST_PENDING, 1'b0);
        read_check("ignored write left no trace", SIGMA2, 32'h0000_0777);

        // Lock released by the capture
        reg_write(SIGMA2, 32'h0000_0999);
        read_check("write lands after capture", SIGMA2, 32'h0000_0999);

        drain_pass(0);
        finish_pass();
        wait_ctl(20);
        check_eq("ignored START runs no pass", 32'(start_count - starts_before), 32'd1);
        status_bit("no start after the ignored one", ST_BUSY, 1'b0);

        // Pass running with a start held, for the abort test
        start_small_pass();
        reg_write(CTRL, 32'h1);
        status_bit("START_PENDING behind running pass", ST_PENDING, 1'b1);
    endtask

    // START and ABORT in one write: with a start held the ABORT acts and the
    // START is ignored, and with none held the START runs after the abort
    task automatic test_abort();
        logic [31:0] rdata;
        int          waited;
        int          flushes_before;
        int          starts_before;

        reg_write(STATUS, 32'h7C);
        flushes_before = flush_count;
        starts_before  = start_count;
        reg_access(1'b1, CTRL, 32'h3, rdata, 20, waited);
        check_eq("START and ABORT with a start held acked at once", 32'(waited), 32'd1);
        wait_ctl(8);
        check_eq("abort flushes once", 32'(flush_count - flushes_before), 32'd1);
        status_bit("ABORTED after ABORT", ST_ABORTED, 1'b1);
        status_bit("no DONE after ABORT", ST_DONE, 1'b0);
        check_eq("held start survives ABORT", 32'(start_count - starts_before), 32'd1);
        status_bit("START beside the ABORT ignored", ST_PENDING, 1'b0);

        reg_write(STATUS, 32'h7C);
        wait_run();
        reg_write(CTRL, 32'h3);
        wait_ctl(8);
        check_eq("second abort flushes", 32'(flush_count - flushes_before), 32'd2);
        status_bit("ABORTED after second ABORT", ST_ABORTED, 1'b1);
        wait_run();
        check_eq("START with none held runs after the abort", 32'(start_count - starts_before),
                 32'd2);
        wait_ctl(6);
        status_bit("START_PENDING cleared by its capture", ST_PENDING, 1'b0);
        drain_pass(0);
        finish_pass();
        wait_ctl(8);
        status_bit("DONE after the pass behind ABORT", ST_DONE, 1'b1);
        check_eq("no flush without ABORT", 32'(flush_count - flushes_before), 32'd2);
        wait_ctl(20);
        check_eq("no further pass", 32'(start_count - starts_before), 32'd2);

        // With no pass running ABORT does nothing
        reg_write(STATUS, 32'h7C);
        flushes_before = flush_count;
        reg_write(CTRL, 32'h2);
        wait_ctl(8);
        check_eq("idle ABORT does not flush", 32'(flush_count - flushes_before), 32'd0);
        status_bit("idle ABORT sets nothing", ST_ABORTED, 1'b0);
    endtask

    // Compute reset when idle, in a pass, with a start pending, and a start
    // in the first cycle after it
    task automatic test_compute_reset();
        logic [31:0] kept_count;
        int          starts_before;

        // A done toggle at 1 gives a false DONE if the reset clears it
        reg_write(STATUS, 32'h7C);
        if (done_toggle == 1'b0) begin
            start_small_pass();
            drain_pass(0);
            finish_pass();
            wait_ctl(8);
        end
        check_eq("done toggle high before compute reset", 32'(done_toggle), 32'd1);
        reg_write(STATUS, 32'h7C);
        reg_read(PASS_COUNT, kept_count);
        check_eq("PASS_COUNT advanced before compute reset", 32'(kept_count != 0), 32'd1);
        check_eq("sequence advanced before compute reset", 32'(pass_seq != 0), 32'd1);
        compute_reset(16);
        wait_ctl(10);
        read_check("idle compute reset sets nothing", STATUS, 32'h0);
        check_eq("sequence restarts from 0", 32'(pass_seq), 32'd0);
        read_check("PASS_COUNT kept across idle compute reset", PASS_COUNT, kept_count);

        start_small_pass();
        compute_reset(16);
        wait_ctl(10);
        status_bit("ABORTED after compute reset in a pass", ST_ABORTED, 1'b1);
        status_bit("BUSY reads zero after compute reset", ST_BUSY, 1'b0);
        read_check("PASS_COUNT kept across compute reset in a pass", PASS_COUNT, kept_count);

        reg_write(STATUS, 32'h7C);
        start_small_pass();
        drain_pass(0);
        reg_write(CTRL, 32'h1);
        status_bit("START_PENDING before compute reset", ST_PENDING, 1'b1);
        reg_write(STATUS, 32'h7C);
        starts_before = start_count;
        compute_reset(16);
        wait_ctl(10);
        status_bit("ABORTED for the pending start", ST_ABORTED, 1'b1);
        status_bit("START_PENDING dropped by compute reset", ST_PENDING, 1'b0);
        wait_ctl(20);
        check_eq("dropped start does not run", 32'(start_count - starts_before), 32'd0);

        reg_write(STATUS, 32'h7C);
        compute_reset(16);
        reg_write(CTRL, 32'h1);
        wait_run();
        check_eq("start right after compute reset runs", 32'(start_count - starts_before), 32'd1);
        status_bit("that start sets no ABORTED", ST_ABORTED, 1'b0);
        drain_pass(0);
        finish_pass();
        wait_ctl(8);
        read_check("first pass after compute reset counted", PASS_COUNT, 32'd1);
    endtask

    // Control reset drops a pending start; the running pass completes
    task automatic test_control_reset();
        logic [31:0] rdata;
        int          waited;
        int          starts_before;
        int          flushes_before;

        reg_write(STATUS, 32'h7C);
        start_small_pass();
        reg_write(CTRL, 32'h2);
        wait_ctl(6);
        reg_write(STATUS, 32'h7C);
        start_small_pass();
        reg_write(SIGMA2, 32'h0000_0555);
        reg_write(CTRL, 32'h1);
        check_eq("abort toggle high before control reset", 32'(abort_toggle), 32'd1);
        check_eq("start pending before control reset", 32'(u_pass.start_pending), 32'd1);

        starts_before  = start_count;
        flushes_before = flush_count;
        control_reset(3);

        // Access in the first cycle after the control reset ends
        reg_access(1'b0, SIGMA2, 32'd0, rdata, 10, waited);
        check_eq("read right after control reset", rdata, 32'h0000_1000);
        check_eq("pending start cancelled", 32'(u_pass.start_pending), 32'd0);
        check_eq("pass still running", 32'(pass_run), 32'd1);
        status_bit("START_PENDING cleared by control reset", ST_PENDING, 1'b0);
        check_eq("no abort from control reset", 32'(flush_count - flushes_before), 32'd0);

        drain_pass(0);
        finish_pass();
        wait_ctl(30);
        check_eq("no start after cancelled one", 32'(start_count - starts_before), 32'd0);
        status_bit("DONE after control reset", ST_DONE, 1'b1);
        status_bit("no ABORTED from control reset", ST_ABORTED, 1'b0);
    endtask

    // Set and W1C of FRAME_ERR in one cycle: the set wins
    task automatic test_set_wins();
        logic [31:0] rdata;
        int          waited;
        int          collisions;
        int          lost;

        status_bit("FRAME_ERR clear before test", ST_FRAME_ERR, 1'b0);
        pulse(tag_err);
        wait_ctl(6);
        status_bit("TAG_ERR set by event", ST_TAG_ERR, 1'b1);
        check_eq("irq masked by IRQ_EN", 32'(reg_irq), 32'd0);
        reg_write(IRQ_EN, 32'h20);
        wait_ctl(2);
        check_eq("irq raised by TAG_ERR", 32'(reg_irq), 32'd1);
        reg_write(IRQ_EN, 32'h0);

        collisions = 0;
        lost       = 0;
        for (int offset = 0; offset < 40; offset++) begin
            fork
                begin
                    wait_clk(20);
                    reg_access(1'b1, STATUS, 32'h10, rdata, 10, waited);
                end
                begin
                    wait_clk(offset);
                    pulse(frame_err);
                end
                begin
                    repeat (30) begin
                        @(negedge ctl_clk);
                        if (u_regs.sticky_set[ST_FRAME_ERR] & u_regs.sticky_clear[ST_FRAME_ERR]) begin
                            @(posedge ctl_clk);
                            #0.05;
                            collisions++;
                            if (!u_regs.sticky[ST_FRAME_ERR]) begin
                                lost++;
                            end
                            break;
                        end
                    end
                end
            join
            wait_ctl(12);
            reg_write(STATUS, 32'h10);
        end
        check_eq("set and clear met in one cycle", 32'(collisions > 0), 32'd1);
        check_eq("set wins over clear", 32'(lost), 32'd0);
        status_bit("W1C clears FRAME_ERR alone", ST_FRAME_ERR, 1'b0);
        status_bit("TAG_ERR untouched by FRAME_ERR clear", ST_TAG_ERR, 1'b1);
    endtask

    task automatic test_setup_error();
        int starts_before;

        reg_write(STATUS, 32'h7C);
        starts_before = start_count;
        reg_write(PASS_CFG, {3'b0, 5'd15, 4'b0, 4'd12, 7'b0, 9'd300});
        reg_write(CTRL, 32'h1);
        wait_ctl(20);
        status_bit("SETUP_ERR for 20 subbands", ST_SETUP_ERR, 1'b1);
        check_eq("rejected setup runs no pass", 32'(start_count - starts_before), 32'd0);

        reg_write(STATUS, 32'h7C);
        reg_write(PASS_CFG, {3'b0, 5'd15, 4'b0, 4'd11, 7'b0, 9'd285});
        reg_write(HYP_CFG11, 32'h0000_AE48);
        reg_write(CTRL, 32'h1);
        wait_ctl(20);
        status_bit("SETUP_ERR for N1 above RANK past NUM_HYP", ST_SETUP_ERR, 1'b0);
        check_eq("19 subbands accepted", 32'(start_count - starts_before), 32'd1);
        check_eq("NUM_TH of 285 x 11", 32'(u_pass.num_th), 32'd3135);
        check_eq("subband count of 285 / 15", 32'(u_pass.subband_count), 32'd19);
        reg_write(CTRL, 32'h2);
        wait_ctl(8);

        reg_write(STATUS, 32'h7C);
        reg_write(HYP_CFG11, 32'h0000_AE47);
        reg_write(HYP_CFG0, 32'h0000_AE44);
        reg_write(CTRL, 32'h1);
        wait_ctl(20);
        status_bit("SETUP_ERR for N1 above RANK", ST_SETUP_ERR, 1'b1);
        check_eq("no pass for N1 above RANK", 32'(start_count - starts_before), 32'd1);
        reg_write(HYP_CFG0, 32'h0000_AE47);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        fork
            begin
                #200000;
                $display("watchdog expired");
                $display("BENCH FAIL");
                $finish(0);
            end
        join_none

        wait_ctl(4);
        ctl_rst_n = 1'b1;
        rst_n     = 1'b1;
        wait_ctl(4);

        $display("test registers");
        test_registers();
        reg_write(PASS_CFG, SMALL_CFG);
        $display("test start_in_compute_reset");
        test_start_in_compute_reset();
        $display("test pass_done");
        test_pass_done();
        $display("test pending_and_lock");
        test_pending_and_lock();
        $display("test abort");
        test_abort();
        $display("test compute_reset");
        test_compute_reset();
        $display("test control_reset");
        test_control_reset();
        $display("test set_wins");
        test_set_wins();
        $display("test setup_error");
        test_setup_error();

        $display("%0d checks, %0d errors, %0d acks", checks, errors, ack_count);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish(0);
    end

endmodule
