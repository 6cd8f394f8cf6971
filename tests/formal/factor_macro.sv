// ----------------------------------------------------------------------------
// factor_macro.sv
// Factor macro model for the factor proofs
// ----------------------------------------------------------------------------

// The factor store addresses only words 0 to 7, so the model holds those and proves that no
// access goes higher. A write replaces the word, the read returns the old word, and the read
// pins take a free value in a cycle without ce.
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [7:0][127:0] words;
    logic [127:0]      unknown;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                words[addr_in[2:0]] <= wd_in;
            rd_out <= words[addr_in[2:0]];
        end else begin
            rd_out <= unknown;
        end
    end

    always_comb
        assert (!ce_in || addr_in[7:3] == 5'd0);

endmodule
