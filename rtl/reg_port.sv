// ----------------------------------------------------------------------------
// reg_port.sv
// Control register file on ctl_clk
// ----------------------------------------------------------------------------

module reg_port
    import cqi_tables_pkg::DEFAULT_THRESH;
(
    input  logic         ctl_clk,
    input  logic         ctl_rst,

    // Request and acknowledge port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_irq,

    // Setup held for the compute capture
    output logic [8:0]   cfg_num_tones,
    output logic [3:0]   cfg_num_hyp,
    output logic [4:0]   cfg_sb_size,
    output logic [23:0]  cfg_sigma2,
    output logic [239:0] cfg_thresh,
    output logic [191:0] cfg_hyp,

    // Requests to the compute domain
    output logic         start_req,
    output logic         abort_toggle,

    // From the compute domain
    input  logic         pass_rst,
    input  logic         start_ack,
    input  logic         pass_busy,
    input  logic         done_toggle,
    input  logic         captured_toggle,
    input  logic         frame_err_toggle,
    input  logic         tag_err_toggle,
    input  logic         setup_err_toggle,
    input  logic         aborted_toggle,
    input  logic [11:0]  done_drop_count,
    input  logic [7:0]   done_pass_count
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDR_ID         = 8'h00;
    localparam logic [7:0]  ADDR_CTRL       = 8'h01;
    localparam logic [7:0]  ADDR_STATUS     = 8'h02;
    localparam logic [7:0]  ADDR_IRQ_EN     = 8'h03;
    localparam logic [7:0]  ADDR_PASS_CFG   = 8'h04;
    localparam logic [7:0]  ADDR_SIGMA2     = 8'h05;
    localparam logic [7:0]  ADDR_DROP_COUNT = 8'h06;
    localparam logic [7:0]  ADDR_PASS_COUNT = 8'h07;
    localparam logic [7:0]  ADDR_THRESH     = 8'h08;
    localparam logic [7:0]  ADDR_HYP_CFG    = 8'h10;

    localparam logic [31:0] ID_VALUE        = 32'h4351_4903;
    localparam logic [8:0]  NUM_TONES_RESET = 9'd273;
    localparam logic [3:0]  NUM_HYP_RESET   = 4'd12;
    localparam logic [4:0]  SB_SIZE_RESET   = 5'd15;
    localparam logic [23:0] SIGMA2_RESET    = 24'h00_1000;

    // MOD2, MOD1, PERM, N1-1, RANK-1
    localparam logic [15:0] HYP_CFG_RESET   = {2'd2, 2'd2, 8'b11_10_01_00, 2'd1, 2'd3};

    // ------------------------------------------------------------------------
    // Crossings from the compute domain
    // ------------------------------------------------------------------------

    logic pass_hold;
    logic start_ack_sync;
    logic busy_sync;
    logic done_event;
    logic captured_event;
    logic frame_err_event;
    logic tag_err_event;
    logic setup_err_event;
    logic aborted_event;

    cdc_reset_rx u_pass_rst_rx (
        .clk        (ctl_clk),
        .rst        (ctl_rst),
        .remote_rst (pass_rst),
        .hold       (pass_hold)
    );

    sync_2ff u_start_ack_sync (
        .clk (ctl_clk),
        .d   (start_ack),
        .q   (start_ack_sync)
    );

    sync_2ff u_busy_sync (
        .clk (ctl_clk),
        .d   (pass_busy),
        .q   (busy_sync)
    );

    cdc_toggle_rx u_done_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (done_toggle),
        .event_pulse (done_event)
    );

    cdc_toggle_rx u_captured_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (captured_toggle),
        .event_pulse (captured_event)
    );

    cdc_toggle_rx u_frame_err_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (frame_err_toggle),
        .event_pulse (frame_err_event)
    );

    cdc_toggle_rx u_tag_err_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (tag_err_toggle),
        .event_pulse (tag_err_event)
    );

    cdc_toggle_rx u_setup_err_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (setup_err_toggle),
        .event_pulse (setup_err_event)
    );

    cdc_toggle_rx u_aborted_rx (
        .clk         (ctl_clk),
        .load        (ctl_rst),
        .toggle_in   (aborted_toggle),
        .event_pulse (aborted_event)
    );

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    logic       access;
    logic       is_thresh;
    logic       is_hyp;
    logic       is_captured;
    logic       ctrl_write;
    logic       start_write;
    logic       start_effective;
    logic       start_raise;
    logic       start_taken;
    logic       abort_write;
    logic       locked_write;
    logic       serve;
    logic       write_enable;
    logic       start_pending;
    logic       ack;

    // A request seen while ack is high has already been answered
    assign access = reg_req & ~ack;

    assign is_thresh   = reg_addr[7:3] == ADDR_THRESH[7:3];
    assign is_hyp      = (reg_addr[7:4] == ADDR_HYP_CFG[7:4]) & (reg_addr[3:0] < 4'd12);
    assign is_captured = (reg_addr == ADDR_PASS_CFG) | (reg_addr == ADDR_SIGMA2) | is_thresh | is_hyp;

    assign ctrl_write  = access & reg_we & (reg_addr == ADDR_CTRL);
    assign start_write = ctrl_write & reg_wdata[0];

    // While a start is held, a START and writes to captured registers are
    // answered at once and ignored. Waiting for the capture instead would
    // block the ABORT that may be needed to end the running pass.
    assign start_effective = start_write & ~start_pending;
    assign start_raise     = start_effective & ~start_req & ~start_ack_sync;
    assign start_taken     = start_req & start_ack_sync & ~pass_hold;
    assign locked_write    = reg_we & is_captured & start_pending;
    assign serve           = access & ~(start_effective & ~start_taken);
    assign write_enable    = serve & reg_we & ~locked_write;

    // ------------------------------------------------------------------------
    // Start handshake and abort request
    // ------------------------------------------------------------------------

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            start_req <= 1'b0;
        end else if (serve & start_effective) begin
            start_req <= 1'b0;
        end else if (start_raise) begin
            start_req <= 1'b1;
        end
    end

    // With START and ABORT in one write the abort goes out with the start
    // request and not with the acknowledge, which may wait for the end of
    // the very pass that is to be aborted
    assign abort_write = ctrl_write & reg_wdata[1] & (start_effective ? start_raise : serve);

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            abort_toggle <= 1'b0;
        end else if (abort_write) begin
            abort_toggle <= ~abort_toggle;
        end
    end

    // Pending from the acknowledged START to its capture, and the setup lock
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            start_pending <= 1'b0;
        end else if (serve & start_effective) begin
            start_pending <= 1'b1;
        end else if (captured_event | pass_hold) begin
            start_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Setup registers
    // ------------------------------------------------------------------------

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            cfg_num_tones <= NUM_TONES_RESET;
            cfg_num_hyp   <= NUM_HYP_RESET;
            cfg_sb_size   <= SB_SIZE_RESET;
            cfg_sigma2    <= SIGMA2_RESET;
        end else begin
            if (write_enable & (reg_addr == ADDR_PASS_CFG)) begin
                cfg_num_tones <= reg_wdata[8:0];
                cfg_num_hyp   <= reg_wdata[19:16];
                cfg_sb_size   <= reg_wdata[28:24];
            end
            if (write_enable & (reg_addr == ADDR_SIGMA2)) begin
                cfg_sigma2 <= reg_wdata[23:0];
            end
        end
    end

    // THRESHn holds T[2n+1] low and T[2n+2] high, T[15] alone in THRESH7
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            for (int c = 0; c < 15; c++) begin
                cfg_thresh[16*c +: 16] <= DEFAULT_THRESH[16*c +: 16];
            end
        end else begin
            for (int n = 0; n < 7; n++) begin
                if (write_enable & (reg_addr == ADDR_THRESH + 8'(n))) begin
                    cfg_thresh[32*n +: 32] <= reg_wdata;
                end
            end
            if (write_enable & (reg_addr == ADDR_THRESH + 8'd7)) begin
                cfg_thresh[224 +: 16] <= reg_wdata[15:0];
            end
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            for (int h = 0; h < 12; h++) begin
                cfg_hyp[16*h +: 16] <= HYP_CFG_RESET;
            end
        end else begin
            for (int h = 0; h < 12; h++) begin
                if (write_enable & (reg_addr == ADDR_HYP_CFG + 8'(h))) begin
                    cfg_hyp[16*h +: 16] <= reg_wdata[15:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status, counts and interrupt
    // ------------------------------------------------------------------------

    logic [6:2]  irq_en;
    logic [6:2]  sticky;
    logic [6:2]  sticky_set;
    logic [6:2]  sticky_clear;
    logic        pass_hold_last;
    logic        pass_hold_rise;
    logic        pass_hold_fall;
    logic        start_dropped;
    logic [11:0] drop_count;
    logic [7:0]  pass_count;

    always_ff @(posedge ctl_clk) begin
        pass_hold_last <= pass_hold;
    end

    assign pass_hold_rise = pass_hold & ~pass_hold_last;
    assign pass_hold_fall = pass_hold_last & ~pass_hold;

    // A running pass that a compute reset ends makes its own aborted event.
    // A held start that the reset drops is judged at the end of the reset,
    // because a capture just before the reset may still be crossing.
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            start_dropped <= 1'b0;
        end else if (pass_hold_rise) begin
            start_dropped <= start_pending & ~captured_event;
        end else if (captured_event | pass_hold_fall) begin
            start_dropped <= 1'b0;
        end
    end

    assign sticky_set[2] = done_event;
    assign sticky_set[3] = aborted_event | (pass_hold_fall & start_dropped);
    assign sticky_set[4] = frame_err_event;
    assign sticky_set[5] = tag_err_event;
    assign sticky_set[6] = setup_err_event;

    assign sticky_clear = (write_enable & (reg_addr == ADDR_STATUS)) ? reg_wdata[6:2] : 5'b0;

    // A set and a clear in the same cycle leave the bit set
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            sticky <= '0;
        end else begin
            sticky <= sticky_set | (sticky & ~sticky_clear);
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            irq_en <= '0;
        end else if (write_enable & (reg_addr == ADDR_IRQ_EN)) begin
            irq_en <= reg_wdata[6:2];
        end
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            reg_irq <= 1'b0;
        end else begin
            reg_irq <= |(sticky & irq_en);
        end
    end

    // Compute holds both counts from its done event to the next pass end,
    // through a compute reset too
    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            drop_count <= '0;
            pass_count <= '0;
        end else if (done_event) begin
            drop_count <= done_drop_count;
            pass_count <= done_pass_count;
        end
    end

    // ------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------

    logic [255:0] thresh_words;
    logic [255:0] hyp_words;
    logic [31:0]  read_value;

    assign thresh_words = {16'b0, cfg_thresh};
    assign hyp_words    = {64'b0, cfg_hyp};

    always_comb begin
        read_value = '0;
        case (reg_addr)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = {25'b0, sticky, start_pending, busy_sync};
            ADDR_IRQ_EN:     read_value = {25'b0, irq_en, 2'b0};
            ADDR_PASS_CFG:   read_value = {3'b0, cfg_sb_size, 4'b0, cfg_num_hyp, 7'b0, cfg_num_tones};
            ADDR_SIGMA2:     read_value = {8'b0, cfg_sigma2};
            ADDR_DROP_COUNT: read_value = {20'b0, drop_count};
            ADDR_PASS_COUNT: read_value = {24'b0, pass_count};
            default: begin
                if (is_thresh) begin
                    read_value = thresh_words[32*reg_addr[2:0] +: 32];
                end else if (is_hyp) begin
                    read_value = {16'b0, hyp_words[16*reg_addr[3:0] +: 16]};
                end
            end
        endcase
    end

    always_ff @(posedge ctl_clk) begin
        if (ctl_rst) begin
            ack       <= 1'b0;
            reg_rdata <= '0;
        end else begin
            ack       <= serve;
            reg_rdata <= (serve & ~reg_we) ? read_value : 32'b0;
        end
    end

    // The register is loaded at the first edge in reset from a request
    // served before it, so the reset masks it from that edge
    assign reg_ack = ack & ~ctl_rst;

endmodule
