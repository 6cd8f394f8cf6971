// ----------------------------------------------------------------------------
// cqi_engine_tb.sv
// Self-checking top-level testbench of the CQI engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The patched copy is read from its own folder
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module cqi_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS      = 5;
  localparam int DEFAULTS   = 4;
  localparam int SLOT_LINES = 16384;
  localparam longint PASS_LIMIT = 52875;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_IRQ_EN     = 8'h03;
  localparam logic [7:0] ADDR_PASS_CFG   = 8'h04;
  localparam logic [7:0] ADDR_SIGMA2     = 8'h05;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h07;
  localparam logic [7:0] ADDR_THRESH     = 8'h08;
  localparam logic [7:0] ADDR_HYP_CFG    = 8'h10;

  localparam int BUSY          = 0;
  localparam int START_PENDING = 1;
  localparam int DONE          = 2;
  localparam int ABORTED       = 3;
  localparam int FRAME_ERR     = 4;
  localparam int TAG_ERR       = 5;
  localparam int SETUP_ERR     = 6;

  localparam logic [31:0] ID_VALUE    = 32'h4351_4903;
  localparam logic [31:0] STICKY      = 32'h0000_007C;
  localparam logic [31:0] IRQ_DEFAULT = 32'h0000_0074;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         ctl_clk    = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ctl_rst_n  = 1'b0;
  logic [127:0] ch_tdata   = '0;
  logic [15:0]  ch_tuser   = '0;
  logic         ch_tlast   = 1'b0;
  logic         ch_tvalid  = 1'b0;
  logic         ch_tready;
  logic [31:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_valid;
  logic         rpt_ready  = 1'b1;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;

  cqi_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .ch_tdata  (ch_tdata),
    .ch_tuser  (ch_tuser),
    .ch_tlast  (ch_tlast),
    .ch_tvalid (ch_tvalid),
    .ch_tready (ch_tready),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ctl_clk starts 1.337 ns late so that no edge of it meets an edge of clk at time zero
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #1.337;
        forever begin
          #2.0 ctl_clk = ~ctl_clk;
        end
      end
    join_none
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int          errors      = 0;
  string       test_name   = "workload";
  int          seed        = 1;
  longint      cycle       = 0;
  bit          checks_on   = 1'b0;
  int          seq_next    = 0;
  bit          start_done  = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  string fail_queue [$];
  int    reported = 0;

  // Misses are printed by one process to keep the inlined call sites small
  task automatic fail(input string message);
    fail_queue.push_back(message);
    errors++;
  endtask

  initial begin : miss_reporter
    string message;
    forever begin
      wait (reported < errors);
      message = fail_queue.pop_front();
      reported++;
      $display("BENCH FAIL [%s] t=%0.3f ns: %s", test_name, $realtime, message);
      $error("%s", message);
    end
  end

  task automatic note(input string message);
    $display("[%s] t=%0.3f ns: %s", test_name, $realtime, message);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [159:0] case_mem [SLOTS * SLOT_LINES];
  string        case_name [SLOTS];

  task automatic load(input int slot, input string name);
    for (int i = 0; i < SLOT_LINES; i++) case_mem[slot * SLOT_LINES + i] = 'x;
    $readmemh({`CASE_DIR, name, ".hex"}, case_mem, slot * SLOT_LINES);
    case_name[slot] = name;
    if ($isunknown(case_mem[slot * SLOT_LINES])) fail({"cannot read case ", name});
  endtask

  function automatic logic [159:0] head(input int slot);
    return case_mem[slot * SLOT_LINES];
  endfunction

  function automatic int n_regs(input int slot);
    return int'(head(slot)[15:0]);
  endfunction

  function automatic int n_beats(input int slot);
    return int'(head(slot)[31:16]);
  endfunction

  function automatic int n_report(input int slot);
    return int'(head(slot)[47:32]);
  endfunction

  function automatic int n_dropped(input int slot);
    return int'(head(slot)[63:48]);
  endfunction

  function automatic bit exp_frame_err(input int slot);
    return head(slot)[64];
  endfunction

  function automatic bit exp_tag_err(input int slot);
    return head(slot)[65];
  endfunction

  function automatic logic [159:0] reg_line(input int slot, input int index);
    return case_mem[slot * SLOT_LINES + 1 + index];
  endfunction

  function automatic logic [159:0] beat_line(input int slot, input int index);
    return case_mem[slot * SLOT_LINES + 1 + n_regs(slot) + index];
  endfunction

  function automatic logic [31:0] report_word(input int slot, input int index);
    return case_mem[slot * SLOT_LINES + 1 + n_regs(slot) + n_beats(slot) + index][31:0];
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [31:0] shadow [256];
  logic [31:0] shadow_mask [256];
  logic [31:0] defaults [256];
  bit          port_owned   = 1'b0;
  int          irq_settle   = 0;
  bit          setup_locked = 1'b0;

  // Mask of the fields of each register
  initial begin
    for (int a = 0; a < 256; a++) begin
      shadow_mask[a] = 32'h0;
      defaults[a]    = 32'h0;
    end
    shadow_mask[ADDR_IRQ_EN]   = 32'h0000_007C;
    shadow_mask[ADDR_PASS_CFG] = 32'h1F0F_01FF;
    shadow_mask[ADDR_SIGMA2]   = 32'h00FF_FFFF;
    for (int a = 0; a < 7; a++) shadow_mask[ADDR_THRESH + 8'(a)] = 32'hFFFF_FFFF;
    shadow_mask[ADDR_THRESH + 7] = 32'h0000_FFFF;
    for (int a = 0; a < 12; a++) shadow_mask[ADDR_HYP_CFG + 8'(a)] = 32'h0000_FFFF;
  end

  function automatic bit captured_reg(input logic [7:0] addr);
    return addr == ADDR_PASS_CFG || addr == ADDR_SIGMA2 || (addr >= 8'h08 && addr <= 8'h1B);
  endfunction

  function automatic bit rw_reg(input logic [7:0] addr);
    return addr == ADDR_IRQ_EN || captured_reg(addr);
  endfunction

  bit          access_go     = 1'b0;
  bit          access_done   = 1'b0;
  bit          access_we     = 1'b0;
  logic [7:0]  access_addr   = '0;
  logic [31:0] access_wdata  = '0;
  logic [31:0] access_rdata  = '0;
  bit          access_acked  = 1'b0;
  int          access_cycles = 0;
  int          access_limit  = 0;

  // Requester: drives at falling edges and returns early when a control reset drops the request
  initial begin : register_requester
    forever begin
      wait (access_go);
      access_go     = 1'b0;
      access_acked  = 1'b0;
      access_cycles = 0;
      access_rdata  = '0;
      @(negedge ctl_clk);
      while (!ctl_rst_n) @(negedge ctl_clk);
      reg_req   = 1'b1;
      reg_we    = access_we;
      reg_addr  = access_addr;
      reg_wdata = access_wdata;
      forever begin
        @(negedge ctl_clk);
        access_cycles++;
        if (!ctl_rst_n) break;
        if (reg_ack) begin
          access_acked = 1'b1;
          access_rdata = reg_rdata;
          break;
        end
        if (access_limit > 0 && access_cycles >= access_limit) break;
      end
      reg_req     = 1'b0;
      reg_we      = 1'b0;
      reg_addr    = 8'($urandom);
      reg_wdata   = $urandom;
      access_done = 1'b1;
    end
  end

  // One access through the requester, one caller at a time. With a limit, the request is
  // withdrawn unacknowledged after that many cycles.
  task automatic reg_xfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit acked, output int wait_cycles,
                          input int limit = 0);
    while (port_owned) @(negedge ctl_clk);
    port_owned   = 1'b1;
    access_limit = limit;
    access_we    = we;
    access_addr  = addr;
    access_wdata = wdata;
    access_done  = 1'b0;
    access_go    = 1'b1;
    wait (access_done);
    rdata       = access_rdata;
    acked       = access_acked;
    wait_cycles = access_cycles;
    port_owned  = 1'b0;
    if (acked && we && rw_reg(addr) && !(setup_locked && captured_reg(addr))) begin
      shadow[addr] = wdata & shadow_mask[addr];
      if (addr == ADDR_IRQ_EN) irq_settle = 4;
    end
    if (acked && we && rdata !== 32'h0) fail($sformatf("write ack of 0x%02h with rdata 0x%08h", addr, rdata));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    int          cycles;
    reg_xfer(1'b1, addr, data, rdata, acked, cycles);
    if (!acked) fail($sformatf("write of 0x%02h dropped by a control reset", addr));
  endtask

  // A write that the setup lock must not hold back
  task automatic reg_write_prompt(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    int          cycles;
    reg_xfer(1'b1, addr, data, rdata, acked, cycles);
    if (!acked) fail($sformatf("write of 0x%02h dropped by a control reset", addr));
    else if (cycles > 16) fail($sformatf("write of 0x%02h held %0d cycles with no start pending", addr, cycles));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    int cycles;
    reg_xfer(1'b0, addr, 32'h0, data, acked, cycles);
    if (!acked) fail($sformatf("read of 0x%02h dropped by a control reset", addr));
    else if (cycles > 16) fail($sformatf("read of 0x%02h held %0d cycles", addr, cycles));
  endtask

  // Compare a read with the register model
  task automatic reg_check(input logic [7:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    reg_read(addr, data);
    mask     = 32'hFFFF_FFFF;
    expected = 32'h0;
    if (rw_reg(addr)) begin
      expected = shadow[addr];
      mask     = (addr == ADDR_THRESH + 7) ? 32'hFFFF_FFFF : shadow_mask[addr];
    end
    else if (addr == ADDR_ID) expected = ID_VALUE;
    else if (addr != ADDR_CTRL && addr <= 8'h1B) mask = 32'h0;
    if ((data & mask) !== expected)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STICKY);
  endtask

  task automatic start_pass();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  bit program_go   = 1'b0;
  bit program_done = 1'b0;
  int program_slot = 0;

  initial begin : setup_writer
    forever begin
      wait (program_go);
      program_go = 1'b0;
      for (int i = 0; i < n_regs(program_slot); i++) begin
        reg_write(reg_line(program_slot, i)[39:32], reg_line(program_slot, i)[31:0]);
      end
      program_done = 1'b1;
    end
  end

  // Every captured register of a case
  task automatic program_setup(input int slot);
    program_slot = slot;
    program_done = 1'b0;
    program_go   = 1'b1;
    wait (program_done);
  endtask

  // Every register with a known value, and two unmapped ones
  task automatic check_registers();
    logic [7:0] addr;
    for (int i = 0; i < 30; i++) begin
      addr = (i == 29) ? 8'hFF : 8'(i);
      if (addr == ADDR_STATUS || addr == ADDR_DROP_COUNT || addr == ADDR_PASS_COUNT) continue;
      reg_check(addr);
    end
  endtask

  task automatic reset_shadow();
    for (int i = 0; i < n_regs(DEFAULTS); i++) defaults[reg_line(DEFAULTS, i)[39:32]] = reg_line(DEFAULTS, i)[31:0];
    for (int a = 0; a < 256; a++) shadow[a] = defaults[a] & shadow_mask[a];
    irq_settle = 4;
  endtask

  bit          poll_owned = 1'b0;
  bit          poll_go    = 1'b0;
  bit          poll_done  = 1'b0;
  logic [31:0] poll_mask  = '0;
  logic [31:0] poll_value = '0;
  logic [31:0] poll_last  = '0;
  int          poll_limit = 0;
  string       poll_what  = "";

  initial begin : status_poller
    int polls;
    forever begin
      wait (poll_go);
      poll_go = 1'b0;
      polls   = 0;
      forever begin
        status(poll_last);
        if ((poll_last & poll_mask) == poll_value) break;
        polls++;
        if (polls > poll_limit) begin
          fail($sformatf("%s: STATUS 0x%08h after %0d polls", poll_what, poll_last, polls));
          break;
        end
      end
      poll_done = 1'b1;
    end
  end

  // Poll STATUS until the bits in mask equal value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] last);
    while (poll_owned) @(negedge ctl_clk);
    poll_owned = 1'b1;
    poll_mask  = mask;
    poll_value = value;
    poll_limit = limit;
    poll_what  = what;
    poll_done  = 1'b0;
    poll_go    = 1'b1;
    wait (poll_done);
    last       = poll_last;
    poll_owned = 1'b0;
  endtask

  // ==========================================================================
  // Channel stream
  // ==========================================================================

  bit     flow_stop     = 1'b0;
  int     beats_sent    = 0;
  longint first_cycle   = -1;
  real    first_time_ns = 0.0;
  int     pause_mode    = 0;
  int     full_spells   = 0;
  int     gate_wakes    = 0;

  task automatic idle_channel();
    ch_tvalid = 1'b0;
    ch_tdata  = {$urandom, $urandom, $urandom, $urandom};
    ch_tuser  = 16'($urandom);
    ch_tlast  = 1'($urandom);
  endtask

  function automatic int pause_before(input int gap_pct);
    int draw;
    if (pause_mode == 1) begin
      draw = $urandom_range(0, 99);
      if (draw < 25) return $urandom_range(24, 90);
      if (draw < 45) return $urandom_range(1, 5);
      return 0;
    end
    if (gap_pct == 0) return 0;
    if ($urandom_range(0, 99) >= gap_pct) return 0;
    return $urandom_range(1, 6);
  endfunction

  bit feed_go    = 1'b0;
  bit feed_done  = 1'b0;
  int feed_slot  = 0;
  int feed_first = 0;
  int feed_count = 0;
  int feed_gap   = 0;

  initial begin : channel_source
    forever begin
      wait (feed_go);
      feed_go = 1'b0;
      feed_beats(feed_slot, feed_first, feed_count, feed_gap);
      feed_done = 1'b1;
    end
  end

  task automatic feed(input int slot, input int first, input int count, input int gap_pct);
    feed_slot  = slot;
    feed_first = first;
    feed_count = count;
    feed_gap   = gap_pct;
    feed_done  = 1'b0;
    feed_go    = 1'b1;
    wait (feed_done);
  endtask

  // Beats [first, first + count) of a case, until flow_stop
  task automatic feed_beats(input int slot, input int first, input int count, input int gap_pct);
    logic [159:0] beat;
    int           pause;
    int           idle;
    int           waits;
    @(negedge clk);
    if (first == 0) begin
      beats_sent  = 0;
      first_cycle = -1;
    end
    for (int i = first; i < first + count; i++) begin
      if (flow_stop) break;
      pause = pause_before(gap_pct);
      idle  = pause;
      while (pause > 0 && !flow_stop) begin
        idle_channel();
        @(negedge clk);
        pause--;
      end
      if (flow_stop) break;
      beat = beat_line(slot, i);
      ch_tvalid = 1'b1;
      ch_tdata  = beat[127:0];
      ch_tuser  = beat[143:128];
      ch_tlast  = beat[144];
      waits = 0;
      while (!ch_tready && !flow_stop) begin
        @(negedge clk);
        waits++;
      end
      if (flow_stop) break;

      // A long pause closes the ingress gate, which then takes two cycles to wake. The passes
      // of pause mode 1 are too short to fill the ring, so nothing else holds ready low.
      if (pause_mode == 1 && idle >= 24 && i > first) begin
        gate_wakes++;
        if (waits != 2)
          fail($sformatf("beat %0d offered after %0d idle cycles taken after %0d cycles, expected 2",
                         i, idle, waits));
      end
      @(negedge clk);
      beats_sent++;
      if (first_cycle < 0) begin
        first_cycle   = cycle;
        first_time_ns = $realtime - clk_high_ns;
      end

      // Source idle while the ring is full, so that the ingress clock gate can close
      if (pause_mode == 2 && !ch_tready) begin
        full_spells++;
        idle_channel();
        repeat ($urandom_range(16, 64)) @(negedge clk);
      end
    end
    idle_channel();
  endtask

  // ==========================================================================
  // Report stream
  // ==========================================================================

  int     collecting    = 0;
  bit     rpt_hold      = 1'b0;
  longint last_cycle    = 0;
  real    last_time_ns  = 0.0;
  int     words_seen    = 0;
  logic [31:0] report_seen [64];

  bit collect_go    = 1'b0;
  bit collect_done  = 1'b0;
  int collect_slot  = 0;
  int collect_seq   = 0;
  int collect_stall = 0;

  initial begin : report_sink
    forever begin
      wait (collect_go);
      collect_go = 1'b0;
      collect_words(collect_slot, collect_seq, collect_stall);
      collect_done = 1'b1;
    end
  end

  task automatic collect(input int slot, input int pass_seq, input int stall_pct);
    collecting++;
    collect_slot  = slot;
    collect_seq   = pass_seq;
    collect_stall = stall_pct;
    collect_done  = 1'b0;
    collect_go    = 1'b1;
    wait (collect_done);
    collecting--;
  endtask

  // Report of a case with its sequence number, until flow_stop
  task automatic collect_words(input int slot, input int pass_seq, input int stall_pct);
    logic [31:0] expected;
    int          count;
    count = n_report(slot);
    words_seen = 0;
    @(negedge clk);
    for (int w = 0; w < count; w++) begin
      forever begin
        rpt_ready = !rpt_hold && ($urandom_range(0, 99) >= stall_pct);
        if (flow_stop) break;
        if (rpt_valid && rpt_ready) break;
        @(negedge clk);
      end
      if (flow_stop) break;
      expected = report_word(slot, w);
      if (w == 0) expected[15:8] = 8'(pass_seq);
      if (rpt_data !== expected)
        fail($sformatf("%s word %0d: 0x%08h, expected 0x%08h", case_name[slot], w, rpt_data, expected));
      if (rpt_last !== (w == count - 1))
        fail($sformatf("%s word %0d: rpt_last %b", case_name[slot], w, rpt_last));
      report_seen[w % 64] = rpt_data;
      @(negedge clk);
      words_seen++;
      last_cycle   = cycle;
      last_time_ns = $realtime - clk_high_ns;
    end
    rpt_ready = 1'b1;
  endtask

  bit finish_go   = 1'b0;
  bit finish_done = 1'b0;
  int finish_slot = 0;
  int finish_seq  = 0;

  initial begin : pass_checker
    forever begin
      wait (finish_go);
      finish_go = 1'b0;
      check_pass_end(finish_slot, finish_seq);
      finish_done = 1'b1;
    end
  end

  task automatic finish_pass(input int slot, input int pass_seq);
    finish_slot = slot;
    finish_seq  = pass_seq;
    finish_done = 1'b0;
    finish_go   = 1'b1;
    wait (finish_done);
  endtask

  // Clean pass end: DONE, BUSY low, counters, error bits and the interrupt
  task automatic check_pass_end(input int slot, input int pass_seq);
    logic [31:0] value;
    logic [31:0] expected;
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, {case_name[slot], " DONE"}, value);
    wait_status(32'h1 << BUSY, 32'h0, 20, {case_name[slot], " BUSY low"}, value);
    expected = (32'h1 << DONE) | (32'(exp_frame_err(slot)) << FRAME_ERR) | (32'(exp_tag_err(slot)) << TAG_ERR);
    if ((value & 32'h7D) !== expected)
      fail($sformatf("%s STATUS 0x%08h, expected sticky 0x%08h", case_name[slot], value, expected));
    reg_read(ADDR_DROP_COUNT, value);
    if (value[11:0] !== 12'(n_dropped(slot)))
      fail($sformatf("%s DROP_COUNT %0d, expected %0d", case_name[slot], value[11:0], n_dropped(slot)));
    reg_read(ADDR_PASS_COUNT, value);
    if (value[7:0] !== 8'(pass_seq + 1))
      fail($sformatf("%s PASS_COUNT %0d, expected %0d", case_name[slot], value[7:0], pass_seq + 1));
    repeat (3) @(negedge ctl_clk);
    if (shadow[ADDR_IRQ_EN][DONE] && reg_irq !== 1'b1) fail({case_name[slot], " reg_irq low with DONE enabled"});
    clear_status();
    repeat (3) @(negedge ctl_clk);
    if (reg_irq !== 1'b0) fail({case_name[slot], " reg_irq high after W1C"});
    reg_read(ADDR_STATUS, value);
    if ((value & STICKY) !== 32'h0) fail($sformatf("%s STATUS 0x%08h after W1C", case_name[slot], value));
  endtask

  // Once the input of a pass has ended, a further beat waits for the next pass
  task automatic input_ended();
    ch_tvalid = 1'b1;
    forever begin
      if (ch_tready) begin
        fail("ch_tready high after the channel input of the pass ended");
        break;
      end
      if (collecting == 0) break;
      @(negedge clk);
    end
    idle_channel();
  endtask

  // Whole pass from programming to the end checks
  task automatic run_pass(input int slot, input int gap_pct, input int stall_pct);
    int pass_seq = seq_next;
    program_setup(slot);
    start_pass();
    fork
      begin
        feed(slot, 0, n_beats(slot), gap_pct);
        input_ended();
      end
      collect(slot, pass_seq, stall_pct);
    join
    seq_next++;
    finish_pass(slot, pass_seq);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Compute reset from now. The feeder and collector stop, and a junk beat stays offered
  // through the reset so that a ready in reset would be seen.
  task automatic compute_reset(input real width_ns);
    flow_stop = 1'b1;
    rst_n     = 1'b0;
    #2.0;
    ch_tvalid = 1'b1;
    #(width_ns - 2.0);
    rst_n     = 1'b1;
    seq_next  = 0;
    @(negedge clk);
    idle_channel();
    flow_stop = 1'b0;
  endtask

  // The feeder and collector look at flow_stop once a cycle
  task automatic stop_flows();
    flow_stop = 1'b1;
    repeat (2) @(negedge clk);
    flow_stop = 1'b0;
  endtask

  task automatic control_reset(input real width_ns);
    ctl_rst_n = 1'b0;
    #(width_ns);
    ctl_rst_n = 1'b1;
    reset_shadow();
  endtask

  // Both resets at power-up, clocks running
  task automatic power_up();
    load(DEFAULTS, "defaults");
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    idle_channel();
    repeat (6) @(negedge ctl_clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    seq_next  = 0;
    reset_shadow();
    repeat (4) @(negedge ctl_clk);
    checks_on = 1'b1;
    check_registers();
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic        rpt_valid_q = 1'b0;
  logic        rpt_ready_q = 1'b0;
  logic [31:0] rpt_data_q  = '0;
  logic        rpt_last_q  = 1'b0;
  logic        rst_n_q     = 1'b1;
  int          rst_after   = 0;

  // Compute domain at every rising edge (values before the edge)
  always @(posedge clk) begin : compute_monitor
    int after;
    after = !rst_n ? 4 : (rst_after > 0 ? rst_after - 1 : 0);
    if (checks_on) begin
      if ($isunknown({ch_tready, rpt_valid}) || (rpt_valid && $isunknown({rpt_last, rpt_data})))
        fail("unknown value on a stream control output");
      if (rpt_valid_q && !rpt_ready_q && after == 0) begin
        if (!rpt_valid || rpt_data !== rpt_data_q || rpt_last !== rpt_last_q)
          fail("report word changed or withdrawn while stalled");
      end
      if (!rst_n_q && ch_tvalid && ch_tready) fail("channel beat accepted in compute reset");
      if (after > 0 && after < 4 && ch_tvalid && ch_tready) fail("channel beat accepted while reset is released");
      if (rpt_valid && collecting == 0 && after == 0) fail($sformatf("unexpected report word 0x%08h", rpt_data));
      if (rpt_valid && !rst_n_q) fail($sformatf("rpt_valid high after a clk edge in compute reset, word 0x%08h",
                                          rpt_data));
    end
    rst_after   <= after;
    rpt_valid_q <= rpt_valid;
    rpt_ready_q <= rpt_ready;
    rpt_data_q  <= rpt_data;
    rpt_last_q  <= rpt_last;
    rst_n_q     <= rst_n;
  end

  logic reg_ack_q     = 1'b0;
  logic reg_req_q     = 1'b0;
  logic ctl_rst_n_q   = 1'b1;
  int   ctl_rst_after = 0;

  // Control domain at every rising edge (the reset ends two edges after ctl_rst_n rises)
  always @(posedge ctl_clk) begin : control_monitor
    int after;
    after = !ctl_rst_n ? 4 : (ctl_rst_after > 0 ? ctl_rst_after - 1 : 0);
    if (irq_settle > 0) irq_settle--;
    if (checks_on) begin
      if (reg_ack && after > 0 && ctl_rst_n) fail("reg_ack while the control reset is released");
      if ($isunknown({reg_ack, reg_irq})) fail("unknown value on reg_ack or reg_irq");
      if (reg_ack && reg_ack_q) fail("reg_ack high for two cycles");
      if (reg_ack && !reg_req_q) fail("reg_ack with no request");
      if (reg_ack && !ctl_rst_n_q) fail("reg_ack in control reset");
      if (irq_settle == 0 && shadow[ADDR_IRQ_EN] == 32'h0 && reg_irq) fail("reg_irq high with IRQ_EN zero");
    end
    ctl_rst_after <= after;
    reg_ack_q     <= reg_ack;
    reg_req_q     <= reg_req;
    ctl_rst_n_q   <= ctl_rst_n;
  end

  // Channel ready must stay low over a window
  task automatic expect_no_ready(input int cycles, input string what);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (ch_tready) begin
        fail({what, ": ch_tready high"});
        break;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int D = 3;

  // Full-size pass at full rate, then an idle window for power
  task automatic test_workload();
    int     pass_seq;
    longint pass_cycles;
    real    busy_start;
    real    busy_end;
    real    idle_start;
    real    idle_end;
    load(A, "workload");
    power_up();
    pass_seq = seq_next;
    program_setup(A);
    start_pass();
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, pass_seq, 0);
    join
    seq_next++;
    pass_cycles = last_cycle - first_cycle;
    busy_start  = first_time_ns;
    busy_end    = last_time_ns;
    finish_pass(A, pass_seq);
    idle_start = $realtime + 100.0;
    idle_end   = idle_start + 0.25 * (busy_end - busy_start);
    #(idle_end - $realtime);
    if (pass_cycles > PASS_LIMIT) fail($sformatf("pass took %0d cycles, limit %0d", pass_cycles, PASS_LIMIT));
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // A full-size pass after a 40-tone pass, for every SB_SIZE from 15 to 31, then at SB_SIZE 15
  // with the first beat offered 65 to 95 cycles after the START write; each from its own power-up.
  // The short pass and the delay leave the unit frames at other alignments, none of which may
  // slow the full pass. Both passes take their beats from the workload's channel.
  localparam int RATE_SHORT_BEATS = 40 * 12 * 3;

  task automatic test_pass_rate();
    int     pass_seq;
    longint pass_cycles;
    int     sb_size;
    int     delay;
    load(A, "workload");
    load(B, "rate_short");
    for (int point = 0; point < 48; point++) begin
      sb_size = point < 17 ? 15 + point : 15;
      delay   = point < 17 ? 0 : point - 16;
      load(C, $sformatf("rate_sb%0d", sb_size));
      power_up();
      pass_seq = seq_next;
      program_setup(B);
      start_pass();
      fork
        feed(A, 0, RATE_SHORT_BEATS, 0);
        collect(B, pass_seq, 0);
      join
      seq_next++;
      finish_pass(B, pass_seq);
      pass_seq = seq_next;
      program_setup(C);
      start_pass();
      fork
        begin
          if (delay > 0) repeat (64 + delay) @(negedge clk);
          feed(A, 0, n_beats(A), 0);
        end
        collect(C, pass_seq, 0);
      join
      seq_next++;
      pass_cycles = last_cycle - first_cycle;
      finish_pass(C, pass_seq);
      if (pass_cycles > PASS_LIMIT)
        fail($sformatf("SB_SIZE %0d, first beat held %0d cycles, after the short pass: pass took %0d cycles, limit %0d",
                       sb_size, delay, pass_cycles, PASS_LIMIT));
      $display("FIGURE pass_cycles_sb%0d_delay%0d %0d", sb_size, delay, pass_cycles);
    end
  endtask

  // Compute reset during a pass, with a start just written, and with a start pending
  task automatic test_compute_reset();
    logic [31:0] value;
    load(A, "mid");
    load(B, "small");
    power_up();

    // During a pass
    program_setup(A);
    clear_status();
    start_pass();
    beats_sent = 0;
    fork
      feed(A, 0, n_beats(A), 10);
      begin
        wait (beats_sent >= 100);
        repeat (37) @(negedge clk);
        #0.21;
        compute_reset(14.0);
      end
    join

    // First cycle after: a beat offered, report ready, a register read
    fork
      feed(A, 0, 1, 0);
      begin
        reg_check(ADDR_PASS_CFG);
        wait_status(32'h1 << ABORTED, 32'h1 << ABORTED, 20, "ABORTED after compute reset", value);
        if (value[BUSY] || value[START_PENDING] || value[DONE])
          fail($sformatf("STATUS 0x%08h after compute reset", value));
        if (reg_irq) fail("reg_irq raised by a compute reset with ABORTED not enabled");
        check_registers();
      end
      begin
        expect_no_ready(400, "no pass after compute reset");
        stop_flows();
      end
    join
    if (beats_sent != 0) fail("beat accepted with no pass running");

    // ABORTED interrupt
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT | 32'h8);
    repeat (3) @(negedge ctl_clk);
    if (!reg_irq) fail("reg_irq low with ABORTED set and enabled");
    clear_status();
    repeat (3) @(negedge ctl_clk);
    if (reg_irq) fail("reg_irq high after ABORTED cleared");
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);

    run_pass(A, 5, 5);

    // With a start just written
    program_setup(B);
    clear_status();
    start_done = 1'b0;
    fork
      begin
        start_pass();
        start_done = 1'b1;
      end
    join_none
    wait (reg_req);
    @(negedge ctl_clk);
    #1.1;
    compute_reset(12.5);
    race_outcome(B, "start just written");

    // With a start pending behind a running pass
    program_setup(A);
    clear_status();
    start_pass();
    feed(A, 0, 60, 0);
    start_pass();
    status(value);
    if (!value[START_PENDING] || !value[BUSY]) fail($sformatf("STATUS 0x%08h with a start pending", value));
    compute_reset(14.0);
    wait_status(32'h1 << ABORTED, 32'h1 << ABORTED, 20, "ABORTED with a start pending", value);
    repeat (40) @(negedge ctl_clk);
    status(value);
    if (value[BUSY] || value[START_PENDING]) fail($sformatf("STATUS 0x%08h: pending start survived a compute reset", value));
    expect_no_ready(400, "pending start dropped");
    clear_status();

    run_pass(B, 0, 0);
  endtask

  // After a start meets a reset: it runs, or it was acknowledged and is reported
  task automatic race_outcome(input int slot, input string what);
    logic [31:0] value;
    int          waited = 0;
    while (!start_done && waited < 400) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (!start_done) begin
      fail({what, ": start write never acknowledged"});
      return;
    end
    repeat (30) @(negedge ctl_clk);
    status(value);
    if (value[BUSY] || value[START_PENDING]) begin
      note({what, ": start ran after the reset"});
      fork
        feed(slot, 0, n_beats(slot), 0);
        collect(slot, seq_next, 0);
      join
      seq_next++;
      wait_status(32'h1 << DONE, 32'h1 << DONE, 40, {what, " DONE"}, value);
    end
    else begin
      note({what, ": start ended by the reset"});
      if (!value[ABORTED]) fail({what, ": start acknowledged, not run and not reported"});
      expect_no_ready(200, what);
    end
    clear_status();
  endtask

  // Control reset during a pass with a start pending and a write held by the lock
  task automatic test_control_reset();
    logic [31:0] value;
    bit          acked;
    int          cycles;
    int          pass_seq;
    load(A, "mid");
    load(B, "small");
    power_up();

    program_setup(A);
    clear_status();
    start_pass();
    pass_seq   = seq_next;
    beats_sent = 0;
    fork
      feed(A, 0, 120, 10);
      collect(A, pass_seq, 10);
    join_none
    wait (beats_sent >= 60);
    start_pass();
    status(value);
    if (!value[START_PENDING]) fail($sformatf("STATUS 0x%08h: START_PENDING low", value));

    // The lock acknowledges this write at once and ignores it
    setup_locked = 1'b1;
    begin
      logic [31:0] rdata;
      reg_xfer(1'b1, ADDR_THRESH, 32'h1234_5678, rdata, acked, cycles);
    end
    if (!acked || cycles > 16) fail($sformatf("THRESH0 write with a start held: ack %b after %0d cycles", acked, cycles));
    reg_check(ADDR_THRESH);
    setup_locked = 1'b0;
    wait (beats_sent >= 120);
    @(negedge ctl_clk);
    #0.7;
    control_reset(14.0);

    // First ctl_clk cycle after
    reg_check(ADDR_PASS_CFG);
    check_registers();
    status(value);
    if (!value[BUSY] || value[START_PENDING] || (value & STICKY) != 0)
      fail($sformatf("STATUS 0x%08h after control reset, expected BUSY only", value));
    repeat (4) @(negedge ctl_clk);
    if (reg_irq) fail("reg_irq after control reset");
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);

    // The running pass completes with its captured setup
    feed(A, 120, n_beats(A) - 120, 0);
    wait (collecting == 0);
    seq_next++;
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "pass across control reset DONE", value);
    wait_status(32'h1 << BUSY, 32'h0, 20, "BUSY low", value);
    if (value[START_PENDING] || value[ABORTED]) fail($sformatf("STATUS 0x%08h after the pass", value));
    repeat (3) @(negedge ctl_clk);
    if (!reg_irq) fail("reg_irq low with DONE enabled");
    clear_status();

    // The cancelled start never runs
    fork
      feed(B, 0, 1, 0);
      begin
        expect_no_ready(500, "cancelled start");
        stop_flows();
      end
    join
    status(value);
    if (value[BUSY] || value[START_PENDING]) fail($sformatf("STATUS 0x%08h: cancelled start ran", value));

    run_pass(B, 0, 0);
  endtask

  // Start held pending behind a stalled report
  task automatic test_backpressure();
    logic [31:0] value;
    bit          acked;
    int          cycles;
    int          pass_seq;
    load(A, "small");
    load(B, "small_alt");
    power_up();

    program_setup(A);
    clear_status();
    start_pass();
    pass_seq = seq_next;
    rpt_hold = 1'b1;
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, pass_seq, 0);
    join_none
    wait (rpt_valid);
    repeat (150) @(negedge clk);

    // Setup of the next pass lands, then its start waits
    for (int i = 0; i < n_regs(B); i++) reg_write_prompt(reg_line(B, i)[39:32], reg_line(B, i)[31:0]);
    start_pass();
    status(value);
    if (!value[START_PENDING]) fail($sformatf("STATUS 0x%08h: START_PENDING low", value));
    reg_check(ADDR_THRESH + 3);
    reg_write_prompt(ADDR_IRQ_EN, IRQ_DEFAULT);

    // Acknowledged at once and ignored by the lock until capture
    setup_locked = 1'b1;
    begin
      logic [31:0] rdata;
      reg_xfer(1'b1, ADDR_THRESH + 2, 32'h0001_0001, rdata, acked, cycles);
    end
    if (!acked || cycles > 16) fail($sformatf("THRESH2 write with a start held: ack %b after %0d cycles", acked, cycles));
    reg_check(ADDR_THRESH + 2);
    repeat (200) @(negedge ctl_clk);
    if (words_seen != 0) fail("report moved while stalled");
    rpt_hold = 1'b0;
    wait (collecting == 0);
    seq_next++;
    wait_status(32'h1 << START_PENDING, 32'h0, 20, "held start captured", value);
    setup_locked = 1'b0;

    // Second pass uses the setup of its start write
    pass_seq = seq_next;
    fork
      feed(B, 0, n_beats(B), 0);
      collect(B, pass_seq, 30);
    join
    seq_next++;
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "second pass DONE", value);
    reg_check(ADDR_THRESH + 2);
    reg_read(ADDR_PASS_COUNT, value);
    if (value[7:0] !== 8'(pass_seq + 1)) fail($sformatf("PASS_COUNT %0d", value[7:0]));
    clear_status();

    // Long stall in mid-report
    program_setup(A);
    start_pass();
    pass_seq   = seq_next;
    words_seen = 0;
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, pass_seq, 0);
      begin
        wait (words_seen == 5);
        rpt_hold = 1'b1;
        repeat (300) @(negedge clk);
        rpt_hold = 1'b0;
      end
    join
    seq_next++;
    finish_pass(A, pass_seq);
  endtask

  // Setup and threshold writes during passes
  task automatic test_setup_writes();
    int pass_seq;
    load(A, "small");
    load(B, "small_alt");
    load(C, "small_thresh");
    power_up();

    program_setup(A);
    start_pass();
    pass_seq   = seq_next;
    beats_sent = 0;
    fork
      feed(A, 0, n_beats(A), 20);
      collect(A, pass_seq, 20);
      begin
        wait (beats_sent >= 9);
        for (int i = 0; i < n_regs(B); i++) reg_write_prompt(reg_line(B, i)[39:32], reg_line(B, i)[31:0]);
        check_registers();
      end
    join
    seq_next++;
    finish_pass(A, pass_seq);

    start_pass();
    pass_seq   = seq_next;
    beats_sent = 0;
    fork
      feed(B, 0, n_beats(B), 20);
      collect(B, pass_seq, 20);
      begin
        wait (beats_sent >= 30);
        for (int i = 0; i < n_regs(C); i++) reg_write_prompt(reg_line(C, i)[39:32], reg_line(C, i)[31:0]);
        check_registers();
      end
    join
    seq_next++;
    finish_pass(B, pass_seq);

    // Thresholds alone, rewritten during the last pass
    start_pass();
    pass_seq   = seq_next;
    beats_sent = 0;
    fork
      feed(C, 0, n_beats(C), 0);
      collect(C, pass_seq, 0);
      begin
        wait (beats_sent >= 40);
        for (int i = 0; i < 8; i++) reg_write_prompt(ADDR_THRESH + 8'(i), $urandom);
        check_registers();
      end
    join
    seq_next++;
    finish_pass(C, pass_seq);
  endtask

  // Misplaced tlast, bad tags, gaps, high tag bits alone and a compute reset between beats
  task automatic test_framing();
    logic [31:0] value;
    load(A, "framing");
    load(B, "gaps");
    load(C, "cut_head");
    load(D, "cut_tail");
    power_up();

    run_pass(A, 10, 10);
    run_pass(B, 0, 0);
    load(A, "last_bad");
    run_pass(A, 0, 0);
    load(A, "mass_drop");
    run_pass(A, 0, 0);
    load(A, "high_tag");
    run_pass(A, 0, 0);

    // Reset with a frame half sent
    program_setup(C);
    clear_status();
    start_pass();
    feed(C, 0, n_beats(C), 0);
    repeat (60) @(negedge clk);
    compute_reset(14.0);
    wait_status(32'h1 << ABORTED, 32'h1 << ABORTED, 20, "ABORTED", value);
    clear_status();
    run_pass(D, 0, 0);
  endtask

  // One hypothesis and odd sizes, sums on a CQI threshold and one below it, sums that
  // move across a threshold with one rounding step of the factor loop, then Gram
  // off-diagonals that round to zero from below
  task automatic test_small_setups();
    string names [12] = '{"single", "one_hyp", "odd", "max_sb", "wide_sb", "ignored_hyp",
                          "knife_at", "knife_below", "knife_deep_at", "knife_deep_below", "probe_factor",
                          "round_zero"};
    power_up();
    foreach (names[i]) begin
      load(A, names[i]);
      run_pass(A, 10 * (i % 3), 10 * (i % 2));
    end
  endtask

  // Compute reset in mid-pass, register ABORT
  task automatic test_abort();
    logic [31:0] value;
    load(A, "mid");
    load(B, "small");
    power_up();

    // Partial sums left in the MI store
    program_setup(A);
    start_pass();
    feed(A, 0, 120, 0);
    repeat (500) @(negedge clk);
    compute_reset(13.0);
    clear_status();
    run_pass(A, 0, 0);

    // ABORT during a pass
    start_pass();
    feed(A, 0, 99, 0);
    repeat (200) @(negedge clk);
    reg_write(ADDR_CTRL, 32'h2);
    wait_status(32'h9, 32'h8, 20, "ABORTED by register", value);
    if (value[DONE]) fail("DONE after ABORT");
    expect_no_ready(300, "after ABORT");
    check_registers();
    clear_status();
    run_pass(A, 10, 10);

    // ABORT leaves a pending start in place
    start_pass();
    feed(A, 0, 45, 0);
    start_pass();
    reg_write(ADDR_CTRL, 32'h2);
    wait_status(32'h8, 32'h8, 20, "ABORTED with a start pending", value);
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, seq_next, 0);
    join
    seq_next++;
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "pending start after ABORT", value);
    clear_status();

    // START and ABORT in one write: abort first, then the start
    start_pass();
    feed(A, 0, 45, 0);
    reg_write(ADDR_CTRL, 32'h3);
    wait_status(32'h8, 32'h8, 20, "ABORTED by START and ABORT", value);
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, seq_next, 0);
    join
    seq_next++;
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "start after START and ABORT", value);
    clear_status();

    // ABORT with nothing running
    reg_write(ADDR_CTRL, 32'h2);
    repeat (30) @(negedge ctl_clk);
    status(value);
    if ((value & STICKY) != 0 || value[BUSY]) fail($sformatf("STATUS 0x%08h after idle ABORT", value));
    run_pass(B, 0, 0);
  endtask

  // Ranks, codeword splits and invalid setups. The last is bad_sigma0 with its SIGMA2 of 1
  // overwritten by 0, and it then runs as written.
  task automatic test_ranks();
    logic [31:0] value;
    string       bad [7] = '{"bad_n1", "bad_hyp0", "bad_hyp13", "bad_tones0", "bad_sb0", "bad_nsb", "bad_sigma0"};
    load(A, "ranks");
    load(B, "finding1");
    load(D, "ignored_hyp");
    power_up();
    run_pass(A, 0, 0);
    run_pass(B, 0, 0);
    load(A, "illcond");
    run_pass(A, 0, 0);
    load(A, "corners_low");
    run_pass(A, 0, 0);
    load(A, "corners_high");
    run_pass(A, 0, 0);

    foreach (bad[i]) begin
      load(C, bad[i]);
      program_setup(C);
      if (bad[i] == "bad_sigma0") reg_write(ADDR_SIGMA2, 32'h0);
      start_pass();
      fork
        feed(D, 0, 1, 0);
        begin
          expect_no_ready(200, bad[i]);
          stop_flows();
        end
      join
      wait_status(32'h1 << SETUP_ERR, 32'h1 << SETUP_ERR, 20, {bad[i], " SETUP_ERR"}, value);
      if ((value & 32'h3F) != 0) fail($sformatf("%s STATUS 0x%08h", bad[i], value));
      if (!reg_irq) fail({bad[i], " reg_irq low with SETUP_ERR enabled"});
      clear_status();
    end
    run_pass(C, 0, 0);
    run_pass(D, 0, 0);
  endtask

  // Source pauses: long ones in mid-frame, and idle spells while the ring is full
  task automatic test_gate_wake();
    load(A, "mid");
    load(B, "small");
    load(C, "ring");
    power_up();
    pause_mode = 1;
    gate_wakes = 0;
    run_pass(A, 0, 0);
    repeat (200) @(negedge clk);
    run_pass(B, 0, 40);
    note($sformatf("%0d beats offered after a long pause", gate_wakes));
    if (gate_wakes == 0) fail("no long pause in mid-pass, so the gate wake latency was not checked");
    pause_mode  = 2;
    full_spells = 0;
    run_pass(C, 0, 0);
    pause_mode = 0;
    note($sformatf("%0d idle spells with the ring full", full_spells));
    if (full_spells == 0) fail("the ring never filled, so the gate wake was not exercised");
  endtask

  // Starts against resets, and a start behind a pending one
  task automatic test_start_races();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          acked;
    int          cycles;
    real         offsets [7] = '{-3.3, -1.1, 0.0, 0.9, 2.3, 4.1, 7.7};
    real         ctl_offsets [6] = '{0.0, 2.3, 7.7, 11.9, 17.3, 23.1};
    load(A, "tiny");
    power_up();
    program_setup(A);

    // Start write at a sweep of offsets from a minimum compute reset
    foreach (offsets[k]) begin
      clear_status();
      start_done = 1'b0;
      @(negedge ctl_clk);
      #0.35;
      fork
        begin
          start_pass();
          start_done = 1'b1;
        end
      join_none

      // The start request rises at the next falling edge, 3.65 ns on
      if (offsets[k] < 0.0) #(3.65 + offsets[k]);
      else begin
        wait (reg_req);
        #(offsets[k]);
      end
      compute_reset(12.0);
      race_outcome(A, $sformatf("start %0.1f ns from compute reset", offsets[k]));
    end

    // Start in the first ctl_clk cycle after a compute reset
    compute_reset(12.0);
    run_pass_started(A);

    // A second start while one is held is acknowledged at once and ignored
    start_pass();
    feed(A, 0, 3, 0);
    start_pass();
    reg_xfer(1'b1, ADDR_CTRL, 32'h1, rdata, acked, cycles);
    if (!acked || cycles > 16) fail($sformatf("second start with a start held: ack %b after %0d cycles", acked, cycles));
    fork
      feed(A, 3, n_beats(A) - 3, 0);
      collect(A, seq_next, 0);
    join
    seq_next++;
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, seq_next, 0);
    join
    seq_next++;
    wait_status(32'h3, 32'h0, 20, "after two passes", value);
    fork
      feed(A, 0, 1, 0);
      begin
        expect_no_ready(300, "ignored second start");
        stop_flows();
      end
    join
    clear_status();

    // Control reset just after a start write
    foreach (ctl_offsets[k]) begin
      program_setup(A);
      clear_status();
      fork
        start_pass_unchecked();
        begin
          wait (reg_req);
          #(ctl_offsets[k]);
          control_reset(12.0);
        end
      join
      repeat (30) @(negedge ctl_clk);
      status(value);
      if (value[START_PENDING] || (value & STICKY) != 0) fail($sformatf("STATUS 0x%08h after control reset", value));
      if (value[BUSY]) begin
        note($sformatf("start %0.1f ns before control reset: captured", ctl_offsets[k]));
        fork
          feed(A, 0, n_beats(A), 0);
          collect(A, seq_next, 0);
        join
        seq_next++;
        wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "DONE", value);
        clear_status();
      end
      else begin
        note($sformatf("start %0.1f ns before control reset: cancelled", ctl_offsets[k]));
        expect_no_ready(200, "cancelled start");
      end
      reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);
    end

    // Start in the first ctl_clk cycle after a control reset runs the default setup
    control_reset(12.0);
    start_pass();
    wait_status(32'h1, 32'h1, 20, "default pass BUSY", value);
    feed(A, 0, 3, 0);
    reg_write(ADDR_CTRL, 32'h2);
    wait_status(32'h9, 32'h8, 20, "default pass aborted", value);
    clear_status();
    run_pass(A, 0, 0);
  endtask

  task automatic start_pass_unchecked();
    logic [31:0] rdata;
    bit          acked;
    int          cycles;
    reg_xfer(1'b1, ADDR_CTRL, 32'h1, rdata, acked, cycles);
  endtask

  // Pass whose setup is already in place
  task automatic run_pass_started(input int slot);
    int pass_seq = seq_next;
    start_pass();
    fork
      feed(slot, 0, n_beats(slot), 0);
      collect(slot, pass_seq, 0);
    join
    seq_next++;
    finish_pass(slot, pass_seq);
  endtask

  // Random passes, gaps, backpressure and register traffic
  task automatic test_random();
    string names [8] = '{"random0", "random1", "random2", "random3", "random4", "random5", "small", "one_hyp"};
    int    order [8];
    int    swap;
    int    pick;
    bit    traffic_on;
    int    pass_seq;
    int    gap_pct;
    int    stall_pct;
    int    reset_pass;
    logic [31:0] status_value;
    power_up();
    foreach (order[i]) order[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick        = $urandom_range(0, i);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end
    reset_pass = $urandom_range(0, 7);
    foreach (order[i]) begin
      load(A, names[order[i]]);
      gap_pct   = $urandom_range(0, 60);
      stall_pct = $urandom_range(0, 60);
      program_setup(A);
      start_pass();
      wait_status(32'h1 << START_PENDING, 32'h0, 20, "start captured", status_value);
      pass_seq   = seq_next;
      traffic_on = 1'b1;
      fork
        feed(A, 0, n_beats(A), gap_pct);
        collect(A, pass_seq, stall_pct);
        begin
          while (traffic_on) random_access(i == reset_pass);
        end
        begin
          if (i == reset_pass) begin
            repeat ($urandom_range(50, 600)) @(negedge clk);
            note("random compute reset");
            compute_reset(12.0 + 0.001 * $urandom_range(0, 9000));
          end
        end
        begin
          #1;
          wait (collecting == 0);
          traffic_on = 1'b0;
        end
      join
      if (i == reset_pass) begin
        clear_status();
        run_pass(A, gap_pct, stall_pct);
      end
      else begin
        seq_next++;
        finish_pass(A, pass_seq);
      end
    end
  endtask

  task automatic random_access(input bit reset_expected);
    logic [7:0]  addr;
    logic [31:0] data;
    case ($urandom_range(0, 8))
      0: reg_check(ADDR_ID);
      1: reg_check(8'($urandom_range(8'h08, 8'h1B)));
      2: reg_check(8'($urandom_range(8'h1C, 8'hFF)));
      3: begin
        addr = 8'($urandom_range(8'h1C, 8'hFF));
        reg_write(addr, $urandom);
        reg_check(addr);
      end
      4: begin
        reg_write(ADDR_ID, $urandom);
        reg_check(ADDR_ID);
      end
      5: begin
        reg_write(ADDR_IRQ_EN, IRQ_DEFAULT & $urandom);
        reg_check(ADDR_IRQ_EN);
        reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);
      end
      6: begin
        status(data);
        if (data[SETUP_ERR] || (data[ABORTED] && !reset_expected))
          fail($sformatf("STATUS 0x%08h in random traffic", data));
      end
      7: begin
        addr = 8'($urandom_range(8'h04, 8'h1B));
        if (addr == ADDR_DROP_COUNT || addr == ADDR_PASS_COUNT) addr = ADDR_SIGMA2;
        reg_write(addr, $urandom);
        reg_check(addr);
      end
      default: repeat ($urandom_range(1, 20)) @(negedge ctl_clk);
    endcase
  endtask

  // ==========================================================================
  // Pass ends, held starts and handshakes in reset
  // ==========================================================================

  int     watch_words = 0;
  longint watch_first = -1;
  longint watch_last  = -1;

  // Report transfers at the ports, as numbers of clk rising edges, up to an edge or the word
  // with rpt_last. A transfer is seen at the falling edge before it, so a word taken by the edge
  // that a reset first samples still counts.
  task automatic watch_report(input int slot, input int pass_seq, input longint stop_edge);
    logic [31:0] expected;
    collecting++;
    watch_words = 0;
    watch_first = -1;
    watch_last  = -1;
    while (cycle < stop_edge) begin
      @(negedge clk);
      if (rpt_valid && rpt_ready) begin
        expected = report_word(slot, watch_words);
        if (watch_words == 0) expected[15:8] = 8'(pass_seq);
        if (watch_words >= n_report(slot))
          fail($sformatf("%s: word %0d 0x%08h beyond the report", case_name[slot], watch_words, rpt_data));
        else if (rpt_data !== expected)
          fail($sformatf("%s word %0d: 0x%08h, expected 0x%08h", case_name[slot], watch_words, rpt_data, expected));
        if (rpt_last !== (watch_words == n_report(slot) - 1))
          fail($sformatf("%s word %0d: rpt_last %b", case_name[slot], watch_words, rpt_last));
        if (watch_first < 0) watch_first = cycle + 1;
        watch_last = cycle + 1;
        watch_words++;
        if (rpt_last) break;
      end
    end
    @(negedge clk);
    collecting--;
  endtask

  // Pass started with its first beat already offered, so that the beat is taken at a fixed
  // distance from the capture. Returns the rising edge that takes it.
  task automatic start_with_beat(input int slot, output longint beat_edge);
    fork
      feed(slot, 0, n_beats(slot), 0);
    join_none
    start_pass();
    wait (beats_sent > 0);
    beat_edge = first_cycle;
  endtask

  // Started pass in RUN with its start captured
  task automatic start_running(input string what);
    logic [31:0] value;
    start_pass();
    wait_status(32'h3, 32'h1, 20, {what, " running"}, value);
  endtask

  // --------------------------------------------------------------------------
  // ABORT against the report
  // --------------------------------------------------------------------------

  // Stalled header, then a sweep of the ABORT over the report
  task automatic test_report_abort();
    logic [31:0] value;
    logic [31:0] header;
    int          pass_seq;
    bit          withdrawn;
    load(A, "single");
    power_up();

    // Header on offer with rpt_ready low, ABORT ten cycles after it rises
    program_setup(A);
    clear_status();
    start_pass();
    pass_seq = seq_next;
    rpt_hold = 1'b1;
    fork
      feed(A, 0, n_beats(A), 0);
      collect(A, pass_seq, 0);
    join_none
    wait (rpt_valid);
    @(negedge clk);
    header = rpt_data;
    if (header !== 32'hC101_0000) fail($sformatf("stalled header 0x%08h, expected 0xC1010000", header));
    repeat (10) @(negedge clk);
    reg_write(ADDR_CTRL, 32'h2);
    withdrawn = 1'b0;
    repeat (300) begin
      @(negedge clk);
      if (!rpt_valid || rpt_data !== header) begin
        withdrawn = 1'b1;
        break;
      end
    end
    if (withdrawn) begin
      fail($sformatf("stalled header withdrawn after ABORT: rpt_valid %b, rpt_data 0x%08h", rpt_valid, rpt_data));
      stop_flows();
      rpt_hold = 1'b0;
      wait (collecting == 0);
      status(value);
      note($sformatf("STATUS 0x%08h after the withdrawn header", value));
      return;
    end
    rpt_hold = 1'b0;
    wait (collecting == 0);
    seq_next++;
    finish_pass(A, pass_seq);
    run_pass(A, 0, 0);

    report_sweep();
  endtask

  // One pass per point, the ABORT written one clk cycle later at each, from 14 cycles before the
  // first report word on. The distance from the first beat to the report drifts from pass to pass,
  // so it is taken from the last whole report. Every report is whole or absent.
  task automatic report_sweep();
    logic [31:0] value;
    longint      beat_edge;
    longint      write_edge;
    longint      sample_edge;
    int          latency;
    int          whole;
    int          absent;
    int          mid_report;
    int          pass_count;
    string       outcomes;
    string       positions;
    load(B, "abort_sweep");
    program_setup(B);
    clear_status();

    // Calibration pass
    start_with_beat(B, beat_edge);
    watch_report(B, seq_next, beat_edge + 2000);
    seq_next++;
    if (watch_words != n_report(B)) begin
      fail($sformatf("calibration pass sent %0d words", watch_words));
      return;
    end
    latency = int'(watch_first - beat_edge);
    wait_status(32'h1 << DONE, 32'h1 << DONE, 40, "calibration pass DONE", value);
    clear_status();
    pass_count = seq_next;

    whole      = 0;
    absent     = 0;
    mid_report = 0;
    outcomes   = "";
    positions  = "";
    for (int point = 0; point < 36; point++) begin
      start_with_beat(B, beat_edge);

      // The request is sampled two to seven rising edges after it is written
      write_edge  = beat_edge + latency + point - 14 - 4;
      sample_edge = -1;
      fork
        begin
          while (cycle < write_edge) @(negedge clk);
          reg_write(ADDR_CTRL, 32'h2);
        end
        begin
          wait (reg_req);
          @(posedge ctl_clk);
          @(posedge clk);
          @(negedge clk);
          sample_edge = cycle;
        end
        watch_report(B, seq_next, beat_edge + latency + 400);
      join

      // DONE and ABORTED cross as events, a few ctl_clk cycles behind the BUSY level
      repeat (12) @(negedge ctl_clk);
      wait_status(32'h3, 32'h0, 40, "sweep pass ended", value);
      if (watch_words == n_report(B)) begin
        outcomes  = {outcomes, "W"};
        positions = {positions, $sformatf(" %0d", sample_edge - watch_first)};
        whole++;
        if (sample_edge >= watch_first && sample_edge <= watch_last + 1) mid_report++;
        if ((value & STICKY) !== (32'h1 << DONE))
          fail($sformatf("point %0d: whole report, STATUS 0x%08h, expected DONE alone", point, value));
        latency = int'(watch_first - beat_edge);
        seq_next++;
        pass_count = seq_next;
      end
      else if (watch_words == 0) begin
        outcomes  = {outcomes, "-"};
        positions = {positions, $sformatf(" (%0d)", sample_edge - beat_edge - latency)};
        absent++;
        if ((value & STICKY) !== (32'h1 << ABORTED))
          fail($sformatf("point %0d: no report, STATUS 0x%08h, expected ABORTED alone", point, value));
      end
      else begin
        outcomes  = {outcomes, "x"};
        positions = {positions, $sformatf(" %0d", sample_edge - watch_first)};
        fail($sformatf("point %0d: report cut after %0d of %0d words, STATUS 0x%08h", point, watch_words,
                       n_report(B), value));
      end
      reg_read(ADDR_PASS_COUNT, value);
      if (value[7:0] !== 8'(pass_count))
        fail($sformatf("point %0d: PASS_COUNT %0d, expected %0d", point, value[7:0], pass_count));
      clear_status();
    end
    note($sformatf("ABORT sweep, W whole, - absent, x cut: %s", outcomes));
    note($sformatf("ABORT sampled at these rising edges from the first word (predicted where absent):%s",
                   positions));
    if (whole == 0 || absent == 0 || mid_report == 0)
      fail($sformatf("sweep too narrow: %0d whole, %0d absent, %0d sampled during a report", whole, absent, mid_report));
    run_pass(B, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Handshake outputs in reset
  // --------------------------------------------------------------------------

  // A request and a control reset sampled first by the same edge: no acknowledge
  task automatic ack_against_reset(input real request_ns, input real reset_ns, input real width_ns, input bit we);
    int          seen;
    logic [31:0] data;
    while (port_owned) @(negedge ctl_clk);
    port_owned = 1'b1;
    seen       = 0;
    data       = '0;
    @(posedge ctl_clk);
    #(request_ns);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = we ? ADDR_IRQ_EN : ADDR_ID;
    reg_wdata = we ? 32'h0000_007C : 32'h0;
    #(reset_ns - request_ns);
    ctl_rst_n = 1'b0;
    fork
      begin
        #(width_ns);
        ctl_rst_n = 1'b1;
      end
    join_none

    // From the edge that samples both, through the reset
    @(posedge ctl_clk);
    for (int c = 0; c < 8; c++) begin
      #0.3;
      if (reg_ack) begin
        seen++;
        data = reg_rdata;
      end
      @(negedge ctl_clk);
      if (reg_ack) seen++;
      if (c == 0) begin
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = 8'($urandom);
        reg_wdata = $urandom;
      end
      @(posedge ctl_clk);
    end
    if (seen > 0)
      fail($sformatf("%s at +%0.1f ns, control reset at +%0.1f ns: reg_ack high in reset (%0d samples, reg_rdata 0x%08h)",
                     we ? "write" : "read", request_ns, reset_ns, seen, data));
    wait (ctl_rst_n);
    repeat (4) @(negedge ctl_clk);
    reset_shadow();
    port_owned = 1'b0;
    reg_check(ADDR_IRQ_EN);
    reg_check(ADDR_ID);
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);
  endtask

  task automatic test_reset_handshake();
    real request_at [6] = '{0.1, 0.1, 0.2, 1.9, 3.5, 0.6};
    real reset_at [6]   = '{2.0, 0.3, 3.8, 2.1, 3.7, 3.1};
    real widths [6]     = '{12.0, 13.3, 16.0, 12.7, 14.9, 15.5};
    logic [31:0] value;
    logic [31:0] expected;
    int          late;
    int          offered;
    load(B, "abort_sweep");
    power_up();

    // reg_ack, reads and writes
    foreach (request_at[i]) begin
      ack_against_reset(request_at[i], reset_at[i], widths[i], 1'b0);
      ack_against_reset(request_at[i], reset_at[i], widths[(i + 3) % 6], 1'b1);
    end

    // rpt_valid, with a compute reset first sampled at the transfer of word k
    program_setup(B);
    for (int k = 0; k < n_report(B) - 1; k++) begin
      clear_status();
      start_running("reset in the report");
      fork
        feed(B, 0, n_beats(B), 0);
      join_none
      collecting++;
      offered = 0;
      while (offered <= k) begin
        @(negedge clk);
        if (rpt_valid && rpt_ready) begin
          expected = report_word(B, offered);
          if (offered == 0) expected[15:8] = 8'(seq_next);
          if (rpt_data !== expected) fail($sformatf("word %0d: 0x%08h, expected 0x%08h", offered, rpt_data, expected));
          offered++;
        end
      end
      #0.1;
      rst_n = 1'b0;
      late  = 0;
      repeat (12) begin
        @(negedge clk);
        if (rpt_valid) late++;
      end
      #(4.0 + 0.7 * k);
      rst_n    = 1'b1;
      seq_next = 0;
      collecting--;
      if (late > 0) fail($sformatf("reset at the transfer of word %0d: rpt_valid high %0d cycles after it", k, late));
      wait_status(32'h1 << ABORTED, 32'h1 << ABORTED, 20, "ABORTED by a reset in the report", value);
      if (value[DONE] || value[BUSY]) fail($sformatf("reset at the transfer of word %0d: STATUS 0x%08h", k, value));
      if (!feed_done) stop_flows();
    end
    clear_status();
    run_pass(B, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Accesses while a start is held
  // --------------------------------------------------------------------------

  // Pass A waits for TH 1 for ever, start B is held behind it
  task automatic hold_start_behind(input int slot);
    logic [31:0] value;
    power_up();
    program_setup(slot);
    clear_status();
    start_running("pass A");
    feed(slot, 0, 3, 0);
    start_pass();
    status(value);
    if (!value[BUSY] || !value[START_PENDING]) fail($sformatf("STATUS 0x%08h with start B held", value));
    setup_locked = 1'b1;
  endtask

  // ABORT ends A, then B runs on the setup of its start write
  task automatic abort_and_run_held(input int slot);
    logic [31:0] value;
    reg_write(ADDR_CTRL, 32'h2);
    wait_status(32'h1 << ABORTED, 32'h1 << ABORTED, 20, "pass A ABORTED", value);
    if (value[DONE]) fail($sformatf("STATUS 0x%08h after ABORT of pass A", value));
    wait_status(32'h1 << START_PENDING, 32'h0, 20, "start B captured", value);
    setup_locked = 1'b0;
    if (!value[BUSY]) fail($sformatf("STATUS 0x%08h: start B did not run", value));
    clear_status();
    fork
      feed(slot, 0, n_beats(slot), 0);
      collect(slot, seq_next, 0);
    join
    seq_next++;
    finish_pass(slot, seq_next - 1);
  endtask

  task automatic test_held_start();
    logic [31:0] rdata;
    bit          acked;
    int          cycles;
    load(A, "held_start");

    // Captured register write
    hold_start_behind(A);
    reg_xfer(1'b1, ADDR_SIGMA2, 32'h0000_2000, rdata, acked, cycles, 1000);
    if (!acked) begin
      fail("SIGMA2 write with a start held not acknowledged in 1000 ctl_clk cycles");
      return;
    end
    if (cycles > 16) fail($sformatf("SIGMA2 write with a start held acknowledged after %0d cycles", cycles));
    reg_check(ADDR_SIGMA2);
    abort_and_run_held(A);
    reg_check(ADDR_SIGMA2);
    check_registers();

    // Further START
    hold_start_behind(A);
    reg_xfer(1'b1, ADDR_CTRL, 32'h1, rdata, acked, cycles, 1000);
    if (!acked) begin
      fail("START with a start held not acknowledged in 1000 ctl_clk cycles");
      return;
    end
    if (cycles > 16) fail($sformatf("START with a start held acknowledged after %0d cycles", cycles));
    abort_and_run_held(A);
    status(rdata);
    if (rdata[BUSY] || rdata[START_PENDING]) fail($sformatf("STATUS 0x%08h: the further START ran", rdata));
    fork
      feed(A, 0, 1, 0);
      begin
        expect_no_ready(300, "further START ignored");
        stop_flows();
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Spatial differential
  // --------------------------------------------------------------------------

  // CQI1 8 against CQI2 15 is -7, coded 4 (-4 or less)
  task automatic test_spatial_sign();
    load(A, "spatial_sign");
    power_up();
    if (report_word(A, 1) !== 32'h0001_0CF8)
      fail($sformatf("case spatial_sign holds wideband word 0x%08h, expected 0x00010CF8", report_word(A, 1)));
    run_pass(A, 0, 0);
    if (report_seen[1] !== 32'h0001_0CF8)
      fail($sformatf("wideband word 0x%08h, expected 0x00010CF8 (spatial code %0d, expected 4)",
                     report_seen[1], report_seen[1][10:8]));
  endtask

  // --------------------------------------------------------------------------
  // Compute reset just after a pass
  // --------------------------------------------------------------------------

  task automatic both_resets();
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    idle_channel();
    repeat (4) @(negedge ctl_clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    seq_next  = 0;
    reset_shadow();
    repeat (4) @(negedge ctl_clk);
    reg_write(ADDR_IRQ_EN, IRQ_DEFAULT);
  endtask

  // Compute reset first sampled N rising edges after the last report word
  task automatic test_reset_after_pass();
    real         phases [5] = '{0.05, 0.25, 0.45, 0.65, 0.84};
    real         widths [7] = '{12.0, 12.6, 13.3, 14.0, 14.8, 15.5, 16.0};
    logic [31:0] value;
    logic [31:0] due;
    longint      reset_edge;
    load(A, "lost_tone");
    power_up();

    due = (32'h1 << DONE) | (32'h1 << TAG_ERR);
    for (int n = 0; n < 28; n++) begin
      both_resets();
      program_setup(A);
      start_running("pass before the reset");
      repeat ((3 * n) % 7) @(negedge clk);

      // rpt_last rises at the edge before the one that takes the last word
      fork
        feed(A, 0, n_beats(A), 0);
        watch_report(A, 0, cycle + 4000);
        begin
          wait (rpt_valid && rpt_last);
          #((n + 1) * period_ns - phases[n % 5]);
          rst_n = 1'b0;
          fork
            begin
              #(widths[n % 7]);
              rst_n = 1'b1;
            end
          join_none
          @(posedge clk);
          @(negedge clk);
          reset_edge = cycle;
        end
      join
      wait (rst_n);
      if (watch_words != n_report(A) || reset_edge - watch_last != n)
        fail($sformatf("N=%0d: %0d words, reset first sampled %0d edges after the last", n, watch_words,
                       reset_edge - watch_last));
      #400.0;
      status(value);
      if ((value & 32'h7F) !== due)
        fail($sformatf("N=%0d: STATUS 0x%08h, expected 0x%08h (DONE and TAG_ERR)", n, value, due));
      reg_read(ADDR_PASS_COUNT, value);
      if (value[7:0] !== 8'd1) fail($sformatf("N=%0d: PASS_COUNT %0d, expected 1", n, value[7:0]));
      reg_read(ADDR_DROP_COUNT, value);
      if (value[11:0] !== 12'd1) fail($sformatf("N=%0d: DROP_COUNT %0d, expected 1", n, value[11:0]));
      reg_check(ADDR_PASS_CFG);
      reg_check(ADDR_HYP_CFG);
    end
    seq_next = 0;

    frame_error_before_reset();
    held_start_reset();
  endtask

  // One-beat frame of TH 0 in a running pass, compute reset first sampled K edges after its
  // transfer. The ingress registers the length error two edges after the last beat, so at
  // K = 0 and 1 the reset discards the frame and only ABORTED is expected.
  task automatic frame_error_before_reset();
    logic [31:0] value;
    logic [31:0] expected;
    logic [159:0] beat;
    real         lead;
    clear_status();
    for (int k = 0; k < 9; k++) begin
      start_running("pass with a one-beat frame");
      beat = beat_line(A, 0);
      @(negedge clk);
      ch_tvalid = 1'b1;
      ch_tdata  = beat[127:0];
      ch_tuser  = 16'h0;
      ch_tlast  = 1'b1;
      while (!ch_tready) @(negedge clk);
      lead = 0.05 + 0.09 * k;
      fork
        begin
          #(clk_low_ns - lead + k * period_ns);
          rst_n = 1'b0;
          #(12.0 + 0.5 * k);
          rst_n = 1'b1;
        end
        begin
          @(negedge clk);
          idle_channel();
        end
      join
      seq_next = 0;
      #400.0;
      status(value);
      expected = (32'(k >= 2) << FRAME_ERR) | (32'h1 << ABORTED);
      if ((value & 32'h7F) !== expected)
        fail($sformatf("K=%0d: STATUS 0x%08h, expected 0x%08h", k, value, expected));
      clear_status();
    end
  endtask

  // Compute reset with a start held: ABORTED, the lock cleared
  task automatic held_start_reset();
    logic [31:0] value;
    start_running("pass A");
    feed(A, 0, 3, 0);
    start_pass();
    status(value);
    if (!value[BUSY] || !value[START_PENDING]) fail($sformatf("STATUS 0x%08h with a start held", value));
    rst_n = 1'b0;
    #13.5;
    rst_n    = 1'b1;
    seq_next = 0;
    #400.0;
    status(value);
    if ((value & 32'h7F) !== ((32'h1 << ABORTED) | (32'h1 << TAG_ERR)))
      fail($sformatf("STATUS 0x%08h after a compute reset with a start held, expected 0x28", value));
    reg_write_prompt(ADDR_SIGMA2, 32'h0000_0123);
    reg_check(ADDR_SIGMA2);
    reg_write_prompt(ADDR_SIGMA2, reg_line(A, 1)[31:0]);
    clear_status();
    run_pass(A, 0, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic real time_limit(input string name);
    case (name)
      "workload":         return 90000.0;
      "reset_after_pass": return 80000.0;
      "pass_rate":        return 4000000.0;
      default:            return 40000.0;
    endcase
  endfunction

  real deadline_ns = 0.0;

  // A run lists one test or several, comma-separated; each starts from its own power-up
  initial begin
    string list;
    string names [$];
    int    mark;
    int    errors_before;
    list = test_name;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    mark = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(mark, i - 1));
        mark = i + 1;
      end
    end
    fork
      forever begin
        #(100.0);
        if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
          $display("BENCH FAIL [%s] t=%0.3f ns: watchdog, %0d beats and %0d report words into the last pass",
                   test_name, $realtime, beats_sent, words_seen);
          $finish;
        end
      end
    join_none

    foreach (names[i]) begin
      test_name     = names[i];
      deadline_ns   = $realtime + time_limit(test_name);
      errors_before = errors;
      rpt_hold      = 1'b0;
      rpt_ready     = 1'b1;
      pause_mode    = 0;
      setup_locked  = 1'b0;
      case (test_name)
        "workload":         test_workload();
        "compute_reset":    test_compute_reset();
        "control_reset":    test_control_reset();
        "backpressure":     test_backpressure();
        "setup_writes":     test_setup_writes();
        "framing":          test_framing();
        "small_setups":     test_small_setups();
        "abort":            test_abort();
        "ranks":            test_ranks();
        "gate_wake":        test_gate_wake();
        "start_races":      test_start_races();
        "random":           test_random();
        "report_abort":     test_report_abort();
        "reset_handshake":  test_reset_handshake();
        "held_start":       test_held_start();
        "spatial_sign":     test_spatial_sign();
        "reset_after_pass": test_reset_after_pass();
        "pass_rate":        test_pass_rate();
        default:            fail({"unknown test ", test_name});
      endcase
      repeat (20) @(negedge clk);
      if (errors == errors_before) $display("[%s] test passed at t=%0.3f ns", test_name, $realtime);
      else $display("[%s] test failed with %0d errors", test_name, errors - errors_before);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
