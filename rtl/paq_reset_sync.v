// ----------------------------------------------------------------------------
// paq_reset_sync.v : core reset synchronizer and distribution
// ----------------------------------------------------------------------------
module paq_reset_sync (
    input  clk,
    input  rst_n_async,
    input  test_mode,
    output core_rst
);

    reg       stage1_q;
    reg       stage2_q;
    reg [2:0] distribution_q;

    // No reset on these flops: the reset itself clears them within five
    // cycles, which the minimum rst_n width covers.
    always @(posedge clk) begin
        stage1_q       <= rst_n_async;
        stage2_q       <= stage1_q;
        distribution_q <= {distribution_q[1:0], ~stage2_q};
    end

    // Scan bypass
    assign core_rst = test_mode ? ~rst_n_async : distribution_q[2];

endmodule
