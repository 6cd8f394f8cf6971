// ----------------------------------------------------------------------------
// mi_store.sv
// MI sum memory with first-touch flags
// ----------------------------------------------------------------------------

module mi_store (
    input  logic        clk,
    input  logic        rst,
    input  logic        pass_start,

    // Mapper port, first priority
    input  logic        map_rd,
    input  logic        map_we,
    input  logic [7:0]  map_addr,
    input  logic [63:0] map_wdata,

    // Quantizer port, read only
    input  logic        quant_rd,
    input  logic [7:0]  quant_addr,
    output logic        quant_grant,

    // Data of the read of the previous cycle, zero for a word not written in this pass
    output logic [63:0] rdata
);

    localparam int WORDS = 228;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    logic       map_access;
    logic       mem_ce;
    logic [7:0] mem_addr;

    assign map_access  = map_rd | map_we;
    assign quant_grant = ~map_access;
    assign mem_ce      = map_access | quant_rd;
    assign mem_addr    = map_access ? map_addr : quant_addr;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    logic [63:0] mem_rdata;

    sram_256x64 u_mi (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (map_we),
        .addr  (mem_addr),
        .wdata (map_wdata),
        .rdata (mem_rdata)
    );

    // ------------------------------------------------------------------------
    // Touched flags
    // ------------------------------------------------------------------------

    logic [WORDS-1:0] touched;
    logic             read_touched;

    always_ff @(posedge clk) begin
        if (rst | pass_start) begin
            touched <= '0;
        end else if (map_we) begin
            touched[map_addr] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_touched <= 1'b0;
        end else begin
            read_touched <= mem_ce & ~map_we & (mem_addr < 8'(WORDS)) & touched[mem_addr];
        end
    end

    // The macro output is undefined after a cycle without a read, so it is masked too
    assign rdata = read_touched ? mem_rdata : 64'd0;

endmodule
