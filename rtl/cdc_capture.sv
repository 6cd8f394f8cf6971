// ----------------------------------------------------------------------------
// cdc_capture.sv
// Capture register for held data from another domain
// ----------------------------------------------------------------------------

module cdc_capture #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        if (load) begin
            q <= d;
        end
    end

endmodule
