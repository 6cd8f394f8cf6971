// ----------------------------------------------------------------------------
// mi_mapper.sv
// Layer MI, codeword sums and MI store updates
// ----------------------------------------------------------------------------

module mi_mapper
    import cqi_tables_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         pass_start,

    // Captured setup
    input  logic [191:0] cfg_hyp,

    // From the SINR unit
    input  logic         t_valid,
    output logic         t_ready,
    input  logic [55:0]  t_val,
    input  logic [10:0]  t_tag,

    // MI store port
    output logic         store_rd,
    output logic         store_we,
    output logic [7:0]   store_addr,
    output logic [63:0]  store_wdata,
    input  logic [63:0]  store_rdata,

    // Wideband sums, {codeword 2, codeword 1} of hypothesis h at [64h+63:64h]
    output logic [767:0] wb_sum,

    // To pass control
    output logic         th_retired,
    output logic         last_retired
);

    localparam int NUM_HYP_MAX = 12;
    localparam int SUBBANDS    = 19;

    // ------------------------------------------------------------------------
    // Curve lookup
    // ------------------------------------------------------------------------

    function automatic logic [27:0] curve_point(input logic [1:0] modulation, input logic [4:0] segment);
        logic [27:0] point;
        case (modulation)
            2'd0:    point = {MI_BASE_QPSK[16*segment +: 16], MI_SLOPE_QPSK[12*segment +: 12]};
            2'd1:    point = {MI_BASE_16QAM[16*segment +: 16], MI_SLOPE_16QAM[12*segment +: 12]};
            2'd2:    point = {MI_BASE_64QAM[16*segment +: 16], MI_SLOPE_64QAM[12*segment +: 12]};
            default: point = {MI_BASE_256QAM[16*segment +: 16], MI_SLOPE_256QAM[12*segment +: 12]};
        endcase
        return point;
    endfunction

    function automatic logic [31:0] add_sat32(input logic [31:0] sum, input logic [17:0] term);
        logic [32:0] full;
        full = {1'b0, sum} + {15'd0, term};
        return full[32] ? 32'hFFFF_FFFF : full[31:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // One TH is in flight at a time and its layers pass the curve one a cycle.
    // A TH retires 11 cycles after acceptance, inside the 16 of a TH, so a TH
    // that updates the same word as its predecessor always reads the written sum.
    logic [9:0] phase;
    logic       busy;
    logic       accept;

    assign t_ready = ~busy;
    assign accept  = t_valid & ~busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
            busy  <= 1'b0;
        end else begin
            phase <= {phase[8:0], accept};
            if (accept) begin
                busy <= 1'b1;
            end else if (phase[9]) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Accept
    // ------------------------------------------------------------------------

    logic [55:0] in_t;
    logic [10:0] in_tag;

    always_ff @(posedge clk) begin
        if (accept) begin
            in_t   <= t_val;
            in_tag <= t_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Hypothesis setup and address
    // ------------------------------------------------------------------------

    logic [15:0] hyp_word;

    assign hyp_word = cfg_hyp[16*in_tag[4:1] +: 16];

    logic [1:0] th_rank_m1;
    logic [1:0] th_n2;
    logic [1:0] th_mod1;
    logic [1:0] th_mod2;
    logic [7:0] th_addr;
    logic [3:0] th_hyp;
    logic       th_void;
    logic       th_last;

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            th_rank_m1 <= hyp_word[1:0];
            th_n2      <= hyp_word[1:0] - hyp_word[3:2];
            th_mod1    <= hyp_word[13:12];
            th_mod2    <= hyp_word[15:14];
            th_addr    <= 8'(in_tag[4:1] * SUBBANDS) + 8'(in_tag[9:5]);
            th_hyp     <= in_tag[4:1];
            th_void    <= in_tag[0];
            th_last    <= in_tag[10];
        end
    end

    // ------------------------------------------------------------------------
    // Curve point of one layer a cycle
    // ------------------------------------------------------------------------

    logic [1:0]  layer;
    logic [13:0] layer_t;
    logic        layer_cw2;

    assign layer_t   = in_t[14*layer +: 14];
    assign layer_cw2 = (layer < th_n2);

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            layer <= '0;
        end else if (|phase[4:1]) begin
            layer <= layer + 2'd1;
        end
    end

    logic        pt_valid;
    logic [15:0] pt_base;
    logic [11:0] pt_slope;
    logic [8:0]  pt_frac;
    logic        pt_cw1;
    logic        pt_cw2;

    always_ff @(posedge clk) begin
        if (rst) begin
            pt_valid <= 1'b0;
        end else begin
            pt_valid <= |phase[4:1];
        end
    end

    always_ff @(posedge clk) begin
        if (|phase[4:1]) begin
            {pt_base, pt_slope} <= curve_point(layer_cw2 ? th_mod2 : th_mod1, layer_t[13:9]);
            pt_frac             <= layer_t[8:0];
            pt_cw1              <= ~layer_cw2 & (layer <= th_rank_m1);
            pt_cw2              <= layer_cw2;
        end
    end

    // ------------------------------------------------------------------------
    // Slope product
    // ------------------------------------------------------------------------

    logic        prod_valid;
    logic [20:0] prod_value;
    logic [15:0] prod_base;
    logic        prod_cw1;
    logic        prod_cw2;

    always_ff @(posedge clk) begin
        if (rst) begin
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= pt_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pt_valid) begin
            prod_value <= pt_slope * pt_frac;
            prod_base  <= pt_base;
            prod_cw1   <= pt_cw1;
            prod_cw2   <= pt_cw2;
        end
    end

    // ------------------------------------------------------------------------
    // Layer MI
    // ------------------------------------------------------------------------

    logic        round_up;
    logic        mi_valid;
    logic [15:0] mi_value;
    logic        mi_cw1;
    logic        mi_cw2;

    // Ties to even on the 9 fraction bits of the product
    assign round_up = prod_value[8] & ((|prod_value[7:0]) | prod_value[9]);

    always_ff @(posedge clk) begin
        if (rst) begin
            mi_valid <= 1'b0;
        end else begin
            mi_valid <= prod_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (prod_valid) begin
            mi_value <= prod_base + 16'(prod_value[20:9]) + {15'd0, round_up};
            mi_cw1   <= prod_cw1;
            mi_cw2   <= prod_cw2;
        end
    end

    // ------------------------------------------------------------------------
    // Codeword sums
    // ------------------------------------------------------------------------

    logic [17:0] cw1_mi;
    logic [17:0] cw2_mi;

    always_ff @(posedge clk) begin
        if (phase[0]) begin
            cw1_mi <= '0;
            cw2_mi <= '0;
        end else if (mi_valid) begin
            if (mi_cw1) begin
                cw1_mi <= cw1_mi + 18'(mi_value);
            end
            if (mi_cw2) begin
                cw2_mi <= cw2_mi + 18'(mi_value);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stored and wideband sums
    // ------------------------------------------------------------------------

    logic [63:0] mi_old;
    logic [63:0] wb_old;
    logic [63:0] wb_reg [NUM_HYP_MAX];

    always_ff @(posedge clk) begin
        if (phase[1]) begin
            wb_old <= wb_reg[th_hyp];
        end
        if (phase[2]) begin
            mi_old <= store_rdata;
        end
    end

    logic [63:0] mi_new;

    always_ff @(posedge clk) begin
        if (phase[8]) begin
            mi_new <= {add_sat32(mi_old[63:32], cw2_mi), add_sat32(mi_old[31:0], cw1_mi)};
        end
    end

    always_ff @(posedge clk) begin
        if (rst | pass_start) begin
            for (int h = 0; h < NUM_HYP_MAX; h++) begin
                wb_reg[h] <= '0;
            end
        end else if (phase[8] & ~th_void) begin
            wb_reg[th_hyp] <= {add_sat32(wb_old[63:32], cw2_mi), add_sat32(wb_old[31:0], cw1_mi)};
        end
    end

    always_comb begin
        for (int h = 0; h < NUM_HYP_MAX; h++) begin
            wb_sum[64*h +: 64] = wb_reg[h];
        end
    end

    // ------------------------------------------------------------------------
    // MI store access and retirement
    // ------------------------------------------------------------------------

    assign store_rd    = phase[1] & ~th_void;
    assign store_we    = phase[9] & ~th_void;
    assign store_addr  = th_addr;
    assign store_wdata = mi_new;

    always_ff @(posedge clk) begin
        if (rst) begin
            th_retired   <= 1'b0;
            last_retired <= 1'b0;
        end else begin
            th_retired   <= phase[9];
            last_retired <= phase[9] & th_last;
        end
    end

endmodule
