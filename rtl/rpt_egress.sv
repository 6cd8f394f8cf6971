// ----------------------------------------------------------------------------
// rpt_egress.sv
// Report word FIFO and stream port
// ----------------------------------------------------------------------------

module rpt_egress (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    input  logic        q_valid,
    input  logic [31:0] q_data,
    input  logic        q_last,
    output logic        q_ready,

    output logic        rpt_valid,
    output logic [31:0] rpt_data,
    output logic        rpt_last,
    input  logic        rpt_ready,

    output logic        egress_empty,
    output logic        last_sent
);

    logic clear;
    logic word_valid;

    assign clear = rst | flush;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic [32:0] fifo_word [0:7];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [3:0]  count;
    logic        fifo_full;
    logic        fifo_empty;
    logic        push;
    logic        pop;

    assign fifo_full  = count[3];
    assign fifo_empty = (count == 4'd0);
    assign q_ready = ~fifo_full & ~clear;
    assign push       = q_valid & q_ready;
    assign pop        = ~fifo_empty & (~word_valid | rpt_ready);

    always_ff @(posedge clk) begin
        if (push)
            fifo_word[write_ptr] <= {q_last, q_data};
    end

    always_ff @(posedge clk) begin
        if (clear)
            write_ptr <= 3'd0;
        else if (push)
            write_ptr <= write_ptr + 3'd1;
    end

    always_ff @(posedge clk) begin
        if (clear)
            read_ptr <= 3'd0;
        else if (pop)
            read_ptr <= read_ptr + 3'd1;
    end

    always_ff @(posedge clk) begin
        if (clear)
            count <= 4'd0;
        else if (push & ~pop)
            count <= count + 4'd1;
        else if (pop & ~push)
            count <= count - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            word_valid <= 1'b0;
            rpt_last   <= 1'b0;
            rpt_data   <= 32'd0;
        end else if (pop) begin
            word_valid <= 1'b1;
            rpt_last   <= fifo_word[read_ptr][32];
            rpt_data   <= fifo_word[read_ptr][31:0];
        end else if (rpt_ready)
            word_valid <= 1'b0;
    end

    // The register is cleared one edge into a compute reset, so the reset
    // masks it from its first edge. A word sent by that edge still counts
    // for the pass.
    assign rpt_valid = word_valid & ~rst;

    always_ff @(posedge clk) begin
        if (clear)
            last_sent <= 1'b0;
        else
            last_sent <= rpt_valid & rpt_ready & rpt_last;
    end

    assign egress_empty = fifo_empty & ~word_valid;

endmodule
