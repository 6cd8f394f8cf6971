// ----------------------------------------------------------------------------
// ch_buffer.sv
// Channel ring of 256 tone-hypotheses
// ----------------------------------------------------------------------------

module ch_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,

    input  logic         pass_start,
    input  logic [8:0]   num_tones,
    input  logic [3:0]   num_hyp,
    input  logic [4:0]   sb_size,

    input  logic [2:0]   wr_en,
    input  logic [127:0] wr_data,
    input  logic         wr_commit,
    input  logic         void_write,
    output logic [2:0]   wr_busy,
    output logic         ring_full,

    input  logic         rd_req,
    output logic         rd_avail,
    output logic         rd_valid,
    output logic [383:0] rd_data,
    output logic [10:0]  rd_tag
);

    logic clear;

    assign clear = rst | flush;

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    logic [7:0] write_ptr;
    logic [7:0] read_ptr;
    logic [8:0] count;
    logic       empty;
    logic       entry_in;
    logic       rd_go;

    assign entry_in = wr_commit | void_write;
    assign rd_go    = rd_req & ~empty;

    always_ff @(posedge clk) begin
        if (clear)
            write_ptr <= 8'd0;
        else if (entry_in)
            write_ptr <= write_ptr + 8'd1;
    end

    always_ff @(posedge clk) begin
        if (clear)
            read_ptr <= 8'd0;
        else if (rd_go)
            read_ptr <= read_ptr + 8'd1;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            count     <= 9'd0;
            empty     <= 1'b1;
            ring_full <= 1'b0;
        end else if (entry_in & ~rd_go) begin
            count     <= count + 9'd1;
            empty     <= 1'b0;
            ring_full <= (count == 9'd255);
        end else if (rd_go & ~entry_in) begin
            count     <= count - 9'd1;
            empty     <= (count == 9'd1);
            ring_full <= 1'b0;
        end
    end

    assign rd_avail = ~empty;

    // ------------------------------------------------------------------------
    // Void flags
    // ------------------------------------------------------------------------

    logic [255:0] void_flag;

    always_ff @(posedge clk) begin
        if (entry_in)
            void_flag[write_ptr] <= void_write;
    end

    // ------------------------------------------------------------------------
    // Channel macros
    // ------------------------------------------------------------------------

    // The read has priority on every macro. A beat that meets a read stays in
    // the ingress skid buffer for the cycle.
    logic [7:0]   macro_addr;
    logic [2:0]   macro_ce;
    logic [2:0]   macro_we;
    logic [383:0] macro_rdata;

    assign wr_busy    = {3{rd_go}};
    assign macro_addr = rd_go ? read_ptr : write_ptr;
    assign macro_we   = wr_en & ~wr_busy;
    assign macro_ce   = macro_we | {3{rd_go}};

    sram_256x128 u_ch0 (
        .clk   (clk),
        .ce    (macro_ce[0]),
        .we    (macro_we[0]),
        .addr  (macro_addr),
        .wdata (wr_data),
        .rdata (macro_rdata[127:0])
    );

    sram_256x128 u_ch1 (
        .clk   (clk),
        .ce    (macro_ce[1]),
        .we    (macro_we[1]),
        .addr  (macro_addr),
        .wdata (wr_data),
        .rdata (macro_rdata[255:128])
    );

    sram_256x128 u_ch2 (
        .clk   (clk),
        .ce    (macro_ce[2]),
        .we    (macro_we[2]),
        .addr  (macro_addr),
        .wdata (wr_data),
        .rdata (macro_rdata[383:256])
    );

    // ------------------------------------------------------------------------
    // Tag counters
    // ------------------------------------------------------------------------

    logic [8:0] tones_m1;
    logic [3:0] hyp_m1;
    logic [4:0] sb_size_m1;
    logic [3:0] hyp_count;
    logic [8:0] tone_count;
    logic [4:0] sb_tone;
    logic [4:0] sb_count;
    logic       hyp_end;
    logic       tone_end;
    logic       sb_end;

    always_ff @(posedge clk) begin
        tones_m1   <= num_tones - 9'd1;
        hyp_m1     <= num_hyp - 4'd1;
        sb_size_m1 <= sb_size - 5'd1;
    end

    assign hyp_end  = (hyp_count == hyp_m1);
    assign tone_end = (tone_count == tones_m1);
    assign sb_end   = (sb_tone == sb_size_m1);

    always_ff @(posedge clk) begin
        if (clear | pass_start) begin
            hyp_count  <= 4'd0;
            tone_count <= 9'd0;
            sb_tone    <= 5'd0;
            sb_count   <= 5'd0;
        end else if (rd_go) begin
            hyp_count <= hyp_end ? 4'd0 : hyp_count + 4'd1;
            if (hyp_end) begin
                tone_count <= tone_end ? 9'd0 : tone_count + 9'd1;
                if (tone_end) begin
                    sb_tone  <= 5'd0;
                    sb_count <= 5'd0;
                end else if (sb_end) begin
                    sb_tone  <= 5'd0;
                    sb_count <= sb_count + 5'd1;
                end else begin
                    sb_tone <= sb_tone + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // Tag fields: {last, sb[4:0], hyp[3:0], void}
    logic        access_valid;
    logic [10:0] access_tag;

    always_ff @(posedge clk) begin
        if (clear)
            access_valid <= 1'b0;
        else
            access_valid <= rd_go;
    end

    always_ff @(posedge clk) begin
        if (clear)
            access_tag <= 11'd0;
        else if (rd_go)
            access_tag <= {hyp_end & tone_end, sb_count, hyp_count, void_flag[read_ptr]};
    end

    // Capture at the macro pins. The Gram former captures the word again
    // beside its lanes. A void entry was never written, so its data is forced
    // to zero here to keep unknowns out of the lanes.
    always_ff @(posedge clk) begin
        if (clear)
            rd_valid <= 1'b0;
        else
            rd_valid <= access_valid;
    end

    always_ff @(posedge clk) begin
        if (clear)
            rd_tag <= 11'd0;
        else if (access_valid)
            rd_tag <= access_tag;
    end

    always_ff @(posedge clk) begin
        if (access_valid)
            rd_data <= access_tag[0] ? 384'd0 : macro_rdata;
    end

endmodule
