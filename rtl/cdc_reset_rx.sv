// ----------------------------------------------------------------------------
// cdc_reset_rx.sv
// Other domain's reset, synchronized and stretched
// ----------------------------------------------------------------------------

module cdc_reset_rx #(
    parameter int TAIL = 4
) (
    input  logic clk,
    input  logic rst,
    input  logic remote_rst,
    output logic hold
);

    localparam int COUNT_BITS = $clog2(TAIL + 1);

    logic                  remote_rst_sync;
    logic [COUNT_BITS-1:0] tail_count;

    sync_2ff u_sync (
        .clk (clk),
        .d   (remote_rst),
        .q   (remote_rst_sync)
    );

    // Hold runs TAIL cycles past the synchronized release, because the other
    // domain's toggles and levels may settle a cycle later than its reset
    always_ff @(posedge clk) begin
        if (rst) begin
            tail_count <= '0;
        end else if (remote_rst_sync) begin
            tail_count <= COUNT_BITS'(TAIL);
        end else if (tail_count != '0) begin
            tail_count <= tail_count - 1'b1;
        end
    end

    assign hold = remote_rst_sync | (tail_count != '0);

endmodule
