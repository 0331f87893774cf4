// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v : simulation model of the kit clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
