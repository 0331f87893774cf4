// ----------------------------------------------------------------------------
// seq_cells.v : zero-delay ASAP7 register and clock gate models
// ----------------------------------------------------------------------------

// Registers update through nonblocking assignments, so a zero-delay clock tree
// settles before any of them changes and a shift never races through two
// stages. Module names carry the R flavour and are renamed for L and SL.

`define PAQ_FLOP(name, edge) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge CLK) QN <= ~D; \
endmodule

`define PAQ_SCAN_FLOP(name, edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define PAQ_LATCH(name, open) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK == open) Q <= D; \
endmodule

`define PAQ_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Rising edge
`PAQ_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`PAQ_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`PAQ_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`PAQ_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`PAQ_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`PAQ_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`PAQ_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)

// Falling edge
`PAQ_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`PAQ_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`PAQ_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`PAQ_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`PAQ_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`PAQ_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`PAQ_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Latches
`PAQ_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`PAQ_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`PAQ_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`PAQ_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`PAQ_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`PAQ_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`PAQ_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`PAQ_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
