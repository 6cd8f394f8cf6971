// ----------------------------------------------------------------------------
// macro_stubs.sv
// Macro models for the proofs
// ----------------------------------------------------------------------------

// The read data is left undriven and made a free input of every cycle
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);
endmodule

// MI macro: a write replaces the word, and the read pins take a free value in a cycle without ce
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [256];
    logic [63:0] unknown;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= unknown;
        end
    end

endmodule
