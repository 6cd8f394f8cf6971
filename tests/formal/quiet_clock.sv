// ----------------------------------------------------------------------------
// quiet_clock.sv
// Clock gate model and clock-to-enable map
// ----------------------------------------------------------------------------

`ifndef QUIET_CLOCK_MAP

// Kit ICG cell as the AND of its clock and enables. It is used only with the map
// below, where a flop's clock pin becomes its enable, so the latch is not needed.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule

`else

// Techmap rules. The clock net of a rising-edge flop turns into its enable, and the
// flop steps with the implicit formal clock. A flop behind a unit gate then holds in
// every cycle where its gate is closed, as behind the ICG.
module \$dff (CLK, D, Q);

    parameter WIDTH = 0;
    parameter CLK_POLARITY = 1'b1;

    input              CLK;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;

    wire [WIDTH-1:0] next;

    assign next = CLK ? D : Q;

    \$ff #(
        .WIDTH (WIDTH)
    ) _TECHMAP_REPLACE_ (
        .D (next),
        .Q (Q)
    );

endmodule

// A concurrent assertion in a gated unit is checked only in cycles where its clock has an edge
module \$check (A, EN, TRG, ARGS);

    parameter FLAVOR = "";
    parameter PRIORITY = 0;
    parameter TRG_WIDTH = 0;
    parameter TRG_ENABLE = 1;
    parameter TRG_POLARITY = 0;
    parameter FORMAT = "";
    parameter ARGS_WIDTH = 0;

    input                  A;
    input                  EN;
    input [TRG_WIDTH-1:0]  TRG;
    input [ARGS_WIDTH-1:0] ARGS;

    wire _TECHMAP_FAIL_ = TRG_WIDTH != 1 || TRG_POLARITY != 1 || ARGS_WIDTH != 0;

    \$check #(
        .FLAVOR       (FLAVOR),
        .PRIORITY     (PRIORITY),
        .TRG_WIDTH    (0),
        .TRG_ENABLE   (0),
        .TRG_POLARITY (0),
        .FORMAT       (FORMAT),
        .ARGS_WIDTH   (0)
    ) _TECHMAP_REPLACE_ (
        .A    (A),
        .EN   (EN & TRG[0]),
        .TRG  (),
        .ARGS ()
    );

endmodule

`endif
