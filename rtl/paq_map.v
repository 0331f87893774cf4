// ----------------------------------------------------------------------------
// paq_map.v : quality map, eight banks interleaved by block
// ----------------------------------------------------------------------------

module paq_map (
    input  wire         clk,

    // record write port
    input  wire         rec_valid,
    input  wire [2:0]   rec_bank,
    input  wire [7:0]   rec_addr,
    input  wire [63:0]  rec_data,

    // solver read port
    input  wire         rd_en,
    input  wire [7:0]   rd_addr,
    output wire [511:0] rd_data
);

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : bank_gen
            wire write = rec_valid && (rec_bank == k);

            paq_map_bank u_bank (
                .clk   (clk),
                .ce    (write || rd_en),
                .we    (write),
                .addr  (write ? rec_addr : rd_addr),
                .wdata (rec_data),
                .rdata (rd_data[64*k +: 64])
            );
        end
    endgenerate

endmodule
