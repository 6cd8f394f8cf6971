// ----------------------------------------------------------------------------
// reset_sync.sv
// Active-low reset to synchronous active-high reset
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic stage1;
    logic stage2;

    // Both flops are set at the first edge with rst_n low and the release
    // ripples through two edges. The scan flops have no asynchronous reset,
    // so the clock must run while rst_n is low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign rst = stage2;

endmodule
