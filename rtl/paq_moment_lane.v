// ----------------------------------------------------------------------------
// paq_moment_lane.v : one lane's pixel terms and products
// ----------------------------------------------------------------------------

module paq_moment_lane (
    input  wire        clk,
    input  wire [7:0]  src,
    input  wire [7:0]  rec0,
    input  wire [7:0]  rec1,
    output reg  [23:0] linear,
    output reg  [79:0] square
);

    // Linear terms {b, a, s}
    always @(posedge clk) begin
        linear <= {rec1, rec0, src};
    end

    // Second-order terms {s*b, s*a, b*b, a*a, s*s}
    always @(posedge clk) begin
        square[15:0]  <= src * src;
        square[31:16] <= rec0 * rec0;
        square[47:32] <= rec1 * rec1;
        square[63:48] <= src * rec0;
        square[79:64] <= src * rec1;
    end

endmodule
