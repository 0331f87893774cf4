// ----------------------------------------------------------------------------
// paq_lane_sum.v : lane-sum tree and pass accumulator
// ----------------------------------------------------------------------------

module paq_lane_sum (
    input  wire               clk,
    input  wire [63:0]        offsets,
    input  wire               pass_first,
    output reg  signed [19:0] pass_sum
);

    // ------------------------------------------------------------------------
    // Tree root
    // ------------------------------------------------------------------------

    reg signed [10:0] tree_sum;

    integer i;
    reg signed [10:0] tree_next;

    always @(*) begin
        tree_next = 11'sd0;
        for (i = 0; i < 8; i = i + 1)
            tree_next = tree_next + {{3{offsets[8*i+7]}}, offsets[8*i +: 8]};
    end

    always @(posedge clk) begin
        tree_sum <= tree_next;
    end

    // ------------------------------------------------------------------------
    // Pass accumulator
    // ------------------------------------------------------------------------

    // Lanes without a block give zero, so the gap cycles between passes add
    // nothing and the accumulator needs no enable.
    wire signed [19:0] tree_wide = {{9{tree_sum[10]}}, tree_sum};

    always @(posedge clk) begin
        if (pass_first)
            pass_sum <= tree_wide;
        else
            pass_sum <= pass_sum + tree_wide;
    end

endmodule
