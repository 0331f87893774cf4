// ----------------------------------------------------------------------------
// paq_sync.v : two-stage level synchronizer
// ----------------------------------------------------------------------------
module paq_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] async_in,
    output [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;

    always @(posedge clk) begin
        if (rst) begin
            stage1_q <= {WIDTH{1'b0}};
            stage2_q <= {WIDTH{1'b0}};
        end else begin
            stage1_q <= async_in;
            stage2_q <= stage1_q;
        end
    end

    assign sync_out = stage2_q;

endmodule
