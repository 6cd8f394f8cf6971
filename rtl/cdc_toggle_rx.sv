// ----------------------------------------------------------------------------
// cdc_toggle_rx.sv
// Toggle synchronizer and edge detector
// ----------------------------------------------------------------------------

module cdc_toggle_rx (
    input  logic clk,
    input  logic load,
    input  logic toggle_in,
    output logic event_pulse
);

    logic toggle_sync;
    logic toggle_last;

    sync_2ff u_sync (
        .clk (clk),
        .d   (toggle_in),
        .q   (toggle_sync)
    );

    // While load is high the detector follows the input and reports nothing
    always_ff @(posedge clk) begin
        toggle_last <= toggle_sync;
    end

    assign event_pulse = (toggle_sync ^ toggle_last) & ~load;

endmodule
