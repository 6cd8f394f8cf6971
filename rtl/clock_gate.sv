// ----------------------------------------------------------------------------
// clock_gate.sv
// Unit clock gate around the kit's ICG cell
// ----------------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic force_open,
    output logic gated_clk
);

    logic open;

    // Held open during reset so that synchronous resets reach every register
    assign open = enable | force_open;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
