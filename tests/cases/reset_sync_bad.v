// ----------------------------------------------------------------------------
// reset_sync_bad.v : core reset synchronizer with 30 distribution stages
// ----------------------------------------------------------------------------
module paq_reset_sync (
    input  clk,
    input  rst_n_async,
    input  test_mode,
    output core_rst
);

    reg        stage1_q;
    reg        stage2_q;
    reg [29:0] distribution_q;

    // Seeded fault: 32 stages in all, so the core is still unknown when a
    // 32-cycle rst_n is released
    always @(posedge clk) begin
        stage1_q       <= rst_n_async;
        stage2_q       <= stage1_q;
        distribution_q <= {distribution_q[28:0], ~stage2_q};
    end

    assign core_rst = test_mode ? ~rst_n_async : distribution_q[29];

endmodule
