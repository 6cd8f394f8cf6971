// ----------------------------------------------------------------------------
// cdc_toggle_tx.sv
// Event to toggle, with a hold-off between flips
// ----------------------------------------------------------------------------

module cdc_toggle_tx #(
    parameter int HOLDOFF = 16
) (
    input  logic clk,
    input  logic rst,
    input  logic event_pulse,
    output logic toggle
);

    localparam int COUNT_BITS = $clog2(HOLDOFF);

    logic                  pending;
    logic [COUNT_BITS-1:0] holdoff_count;
    logic                  send;

    // Events that arrive during the hold-off merge into one flip. Each level
    // then lasts at least HOLDOFF cycles, long enough for the slower domain
    // to sample it, and the receivers only set sticky bits.
    assign send = (event_pulse | pending) & (holdoff_count == '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            toggle        <= 1'b0;
            pending       <= 1'b0;
            holdoff_count <= '0;
        end else if (send) begin
            toggle        <= ~toggle;
            pending       <= 1'b0;
            holdoff_count <= COUNT_BITS'(HOLDOFF - 1);
        end else begin
            if (event_pulse) begin
                pending <= 1'b1;
            end
            if (holdoff_count != '0) begin
                holdoff_count <= holdoff_count - 1'b1;
            end
        end
    end

endmodule
