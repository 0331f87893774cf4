// ----------------------------------------------------------------------------
// paq_summary.v : 16-entry ring of frame summaries
// ----------------------------------------------------------------------------

module paq_summary (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // solver write port
    input  wire        sum_we,
    input  wire [3:0]  sum_index,
    input  wire [63:0] sum_data,

    // host read port
    input  wire [3:0]  sum_rd_index,
    output wire [63:0] sum_rd_data
);

    wire [1023:0] ring;

    // ------------------------------------------------------------------------
    // Entries, one clock gate each
    // ------------------------------------------------------------------------

    // Every entry has its own gate, opened by reset or by a write to it, so the
    // entry flops need no load multiplexer.
    genvar k;

    generate
        for (k = 0; k < 16; k = k + 1) begin : entry_gen
            wire        entry_clk;
            reg  [63:0] entry;

            paq_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst || (sum_we && sum_index == k)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst)
                    entry <= 64'd0;
                else
                    entry <= sum_data;
            end

            assign ring[64*k +: 64] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    assign sum_rd_data = ring[64*sum_rd_index +: 64];

endmodule
