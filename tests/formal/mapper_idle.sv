// ----------------------------------------------------------------------------
// mapper_idle.sv
// Idle mapper and MI store under a free edge
// ----------------------------------------------------------------------------

module mapper_idle (
    input  logic         clk,
    input  logic         rst,
    input  logic         pass_start,
    input  logic [191:0] cfg_hyp,
    input  logic         t_valid,
    input  logic [55:0]  t_val,
    input  logic [10:0]  t_tag,
    input  logic         quant_rd,
    input  logic [7:0]   quant_addr
);

    logic         t_ready;
    logic         map_rd;
    logic         map_we;
    logic [7:0]   map_addr;
    logic [63:0]  map_wdata;
    logic [63:0]  rdata;
    logic [767:0] wb_sum;
    logic         th_retired;
    logic         last_retired;
    logic         quant_grant;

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
        .store_rdata  (rdata),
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
        .rdata       (rdata)
    );

    // ------------------------------------------------------------------------
    // Idle condition
    // ------------------------------------------------------------------------

    // No TH in the mapper, no retirement pulse, no read data pending, and no request,
    // start or reset at the inputs
    logic quiet;

`ifdef WRONG_QUIET
    // Deliberately wrong: a quantizer read is allowed
    assign quiet = !rst && !pass_start && !t_valid
                   && u_mapper.phase == '0 && !u_mapper.busy && !u_mapper.pt_valid
                   && !u_mapper.prod_valid && !u_mapper.mi_valid
                   && !th_retired && !last_retired && !u_mistore.read_touched;
`else
    assign quiet = !rst && !pass_start && !t_valid && !quant_rd
                   && u_mapper.phase == '0 && !u_mapper.busy && !u_mapper.pt_valid
                   && !u_mapper.prod_valid && !u_mapper.mi_valid
                   && !th_retired && !last_retired && !u_mistore.read_touched;
`endif

    // ------------------------------------------------------------------------
    // Every register of both units, and the outputs
    // ------------------------------------------------------------------------

    // The macro array is compared at one free address that never changes, which covers them all
    logic [7:0] probe;

    always_ff @(posedge clk)
        probe <= probe;

    logic [1023:0] mapper_state;
    logic [63:0]   wb_state [12];
    logic [227:0]  touched_state;
    logic [63:0]   mem_state;
    logic [1023:0] outputs;

    assign mapper_state = 1024'({
        u_mapper.phase, u_mapper.busy, u_mapper.in_t, u_mapper.in_tag,
        u_mapper.th_rank_m1, u_mapper.th_n2, u_mapper.th_mod1, u_mapper.th_mod2,
        u_mapper.th_addr, u_mapper.th_hyp, u_mapper.th_void, u_mapper.th_last,
        u_mapper.layer, u_mapper.pt_valid, u_mapper.pt_base, u_mapper.pt_slope,
        u_mapper.pt_frac, u_mapper.pt_cw1, u_mapper.pt_cw2,
        u_mapper.prod_valid, u_mapper.prod_value, u_mapper.prod_base,
        u_mapper.prod_cw1, u_mapper.prod_cw2,
        u_mapper.mi_valid, u_mapper.mi_value, u_mapper.mi_cw1, u_mapper.mi_cw2,
        u_mapper.cw1_mi, u_mapper.cw2_mi, u_mapper.mi_old, u_mapper.wb_old, u_mapper.mi_new,
        u_mapper.th_retired, u_mapper.last_retired, u_mistore.read_touched});

    assign wb_state      = u_mapper.wb_reg;
    assign touched_state = u_mistore.touched;
    assign mem_state     = u_mistore.u_mi.u_macro.mem[probe];
    assign outputs       = 1024'({t_ready, map_rd, map_we, map_addr, map_wdata, rdata, wb_sum,
                                th_retired, last_retired, quant_grant});

    logic [1023:0] mapper_before;
    logic [63:0]   wb_before [12];
    logic [227:0]  touched_before;
    logic [63:0]   mem_before;
    logic [1023:0] outputs_before;
    logic          quiet_before = 1'b0;

    always_ff @(posedge clk) begin
        mapper_before  <= mapper_state;
        wb_before      <= wb_state;
        touched_before <= touched_state;
        mem_before     <= mem_state;
        outputs_before <= outputs;
        quiet_before   <= quiet;
    end

    // An edge taken while quiet changes no register but the macro's read pins, which the
    // cleared read_touched masks, so the outputs hold as well
    always_comb begin
        if (quiet_before) begin
            assert (mapper_state == mapper_before);
            assert (wb_state == wb_before);
            assert (touched_state == touched_before);
            assert (mem_state == mem_before);
            assert (outputs == outputs_before);
        end
    end

endmodule
