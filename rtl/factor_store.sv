// ----------------------------------------------------------------------------
// factor_store.sv
// Factor words between the factor loop and SINR unit
// ----------------------------------------------------------------------------

module factor_store (
    input  logic        clk,
    input  logic        rst,

    input  logic        f_valid,
    input  logic [95:0] f_l_re,
    input  logic [95:0] f_l_im,
    input  logic [63:0] f_r,
    input  logic [10:0] f_tag,

    output logic        credit_ok,
    input  logic        credit_take,

    output logic        s_valid,
    input  logic        s_ready,
    output logic [95:0] s_l_re,
    output logic [95:0] s_l_im,
    output logic [63:0] s_r,
    output logic [10:0] s_tag
);

    localparam int DEPTH = 8;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A credit is taken when the factor unit admits a TH and given back when the
    // SINR unit takes its entry, so a write always finds a free slot.
    logic [3:0] credits;
    logic       credit_give;

    assign credit_give = s_valid && s_ready;
    assign credit_ok   = credits != 4'd0;

    always_ff @(posedge clk) begin
        if (rst)
            credits <= 4'(DEPTH);
        else
            credits <= credits - 4'(credit_take) + 4'(credit_give);
    end

    // ------------------------------------------------------------------------
    // Pointers and arbitration
    // ------------------------------------------------------------------------

    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic       read_pending;
    logic       read_issue;

    // The write cannot wait, so a read that meets it goes in a later cycle. The next read may
    // go out in the cycle in which the SINR unit takes the held entry, at its phase 12, which is
    // also its last use of the entry: the new word is captured a cycle later, so a write in one
    // of those two cycles still leaves the entry valid at the SINR unit's phase 15.
    assign read_issue = !f_valid && write_pointer != read_pointer && !read_pending
                        && (!s_valid || s_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            read_pending  <= 1'b0;
        end else begin
            if (f_valid)
                write_pointer <= write_pointer + 4'd1;
            if (read_issue)
                read_pointer <= read_pointer + 4'd1;
            read_pending <= read_issue;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic         memory_ce;
    logic [7:0]   memory_addr;
    logic [127:0] write_word [2];
    logic [127:0] read_word [2];

    assign memory_ce   = f_valid || read_issue;
    assign memory_addr = {5'd0, f_valid ? write_pointer[2:0] : read_pointer[2:0]};

    // fac0 = {L3, L2, L1, L0}, fac1 = {r3, r2, r1, r0, L5, L4}, each L entry as {im, re}
    for (genvar i = 0; i < 4; i++) begin : pack_low
        assign write_word[0][32*i +: 32] = {f_l_im[16*i +: 16], f_l_re[16*i +: 16]};
    end

    for (genvar i = 0; i < 2; i++) begin : pack_high
        assign write_word[1][32*i +: 32] = {f_l_im[16*(i+4) +: 16], f_l_re[16*(i+4) +: 16]};
    end

    assign write_word[1][127:64] = f_r;

    sram_256x128 u_fac0 (
        .clk   (clk),
        .ce    (memory_ce),
        .we    (f_valid),
        .addr  (memory_addr),
        .wdata (write_word[0]),
        .rdata (read_word[0])
    );

    sram_256x128 u_fac1 (
        .clk   (clk),
        .ce    (memory_ce),
        .we    (f_valid),
        .addr  (memory_addr),
        .wdata (write_word[1]),
        .rdata (read_word[1])
    );

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    logic [10:0] tags [DEPTH];
    logic [2:0]  pending_slot;

    always_ff @(posedge clk) begin
        if (f_valid)
            tags[write_pointer[2:0]] <= f_tag;
        if (read_issue)
            pending_slot <= read_pointer[2:0];
    end

    // ------------------------------------------------------------------------
    // Output bundle
    // ------------------------------------------------------------------------

    // The macro output is valid only in the cycle after the read, so it is captured then
    always_ff @(posedge clk) begin
        if (rst)
            s_valid <= 1'b0;
        else if (read_pending)
            s_valid <= 1'b1;
        else if (s_ready)
            s_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            for (int i = 0; i < 4; i++) begin
                s_l_re[16*i +: 16] <= read_word[0][32*i +: 16];
                s_l_im[16*i +: 16] <= read_word[0][32*i+16 +: 16];
            end
            for (int i = 0; i < 2; i++) begin
                s_l_re[16*(i+4) +: 16] <= read_word[1][32*i +: 16];
                s_l_im[16*(i+4) +: 16] <= read_word[1][32*i+16 +: 16];
            end
            s_r   <= read_word[1][127:64];
            s_tag <= tags[pending_slot];
        end
    end

endmodule
