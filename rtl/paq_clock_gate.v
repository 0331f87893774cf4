// ----------------------------------------------------------------------------
// paq_clock_gate.v : integrated clock gate wrapper
// ----------------------------------------------------------------------------
module paq_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx1_ASAP7_75t_L u_icg (
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
