// ----------------------------------------------------------------------------
// sync_2ff.sv
// Two-flop synchronizer, one chain per bit
// ----------------------------------------------------------------------------

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // No reset, so each first stage sees only its foreign input
    always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
