// ----------------------------------------------------------------------------
// paq_reset_tb.sv : four-state reset check of paq
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef PAQ_LANES
`define PAQ_LANES 4
`endif

module paq_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD   = 1.0;
  localparam real HCLK_PERIOD  = 2.5;
  localparam int  CORE_RESET   = 64;
  localparam int  HOST_RESET   = 32;
  localparam int  HOLD_CYCLES  = 400;

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  reg clk     = 1'b0;
  reg HCLK    = 1'b0;
  reg rst_n   = 1'b0;
  reg HRESETn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.3 * HCLK_PERIOD);
    forever #(HCLK_PERIOD / 2.0) HCLK = ~HCLK;
  end

  wire        s_src_tready;
  wire        s_rec0_tready;
  wire        s_rec1_tready;
  wire [63:0] m_ofs_tdata;
  wire        m_ofs_tvalid;
  wire        m_ofs_tlast;
  wire [5:0]  m_ofs_tuser;
  wire [31:0] HRDATA;
  wire        HREADYOUT;
  wire        HRESP;
  wire        irq;
  wire [7:0]  scan_out;

  paq #(.LANES(`PAQ_LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_src_tdata   (64'd0),
    .s_src_tvalid  (1'b0),
    .s_src_tready  (s_src_tready),
    .s_src_tlast   (1'b0),
    .s_src_tuser   (13'd0),
    .s_rec0_tdata  (64'd0),
    .s_rec0_tvalid (1'b0),
    .s_rec0_tready (s_rec0_tready),
    .s_rec0_tlast  (1'b0),
    .s_rec0_tuser  (13'd0),
    .s_rec1_tdata  (64'd0),
    .s_rec1_tvalid (1'b0),
    .s_rec1_tready (s_rec1_tready),
    .s_rec1_tlast  (1'b0),
    .s_rec1_tuser  (13'd0),
    .m_ofs_tdata   (m_ofs_tdata),
    .m_ofs_tvalid  (m_ofs_tvalid),
    .m_ofs_tready  (1'b1),
    .m_ofs_tlast   (m_ofs_tlast),
    .m_ofs_tuser   (m_ofs_tuser),
    .HCLK          (HCLK),
    .HRESETn       (HRESETn),
    .HSEL          (1'b0),
    .HADDR         (12'd0),
    .HTRANS        (2'b00),
    .HWRITE        (1'b0),
    .HSIZE         (3'd2),
    .HWDATA        (32'd0),
    .HREADY        (1'b1),
    .HRDATA        (HRDATA),
    .HREADYOUT     (HREADYOUT),
    .HRESP         (HRESP),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Outputs under check
  // ==========================================================================

  // Every output of the port table (Hasselt-PAQ Interface, section 1) is
  // checked except three. m_ofs_tdata and m_ofs_tuser carry a beat only while
  // m_ofs_tvalid is high (Hasselt-PAQ Quality Lookahead Engine, section 5.4),
  // and HRDATA is read only in the data phase of a read. These may stay
  // unknown.

  int  errors = 0;
  bit  core_checking = 1'b0;
  bit  host_checking = 1'b0;

  function automatic string core_values();
    return $sformatf("s_src_tready %b s_rec0_tready %b s_rec1_tready %b m_ofs_tvalid %b m_ofs_tlast %b scan_out %b",
                     s_src_tready, s_rec0_tready, s_rec1_tready, m_ofs_tvalid, m_ofs_tlast, scan_out);
  endfunction

  function automatic string host_values();
    return $sformatf("HREADYOUT %b HRESP %b irq %b", HREADYOUT, HRESP, irq);
  endfunction

  // Icarus returns 1 for $isunknown of a concatenation, so an XOR reduction
  // is used. It is unknown when any bit is X or Z.
  wire core_unknown = (^{s_src_tready, s_rec0_tready, s_rec1_tready, m_ofs_tvalid, m_ofs_tlast, scan_out}) === 1'bx;
  wire host_unknown = (^{HREADYOUT, HRESP, irq}) === 1'bx;

  always @(negedge clk)
    if (core_checking && core_unknown) begin
      if (errors < 10) $display("%0.3f ns  unknown core output: %s", $realtime, core_values());
      errors++;
    end

  always @(negedge HCLK)
    if (host_checking && host_unknown) begin
      if (errors < 10) $display("%0.3f ns  unknown host output: %s", $realtime, host_values());
      errors++;
    end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (HOST_RESET) @(posedge HCLK);
        @(negedge HCLK);
        HRESETn = 1'b1;
        host_checking = 1'b1;
      end
    join
    $display("%0.3f ns  both resets released: %s, %s", $realtime, core_values(), host_values());

    repeat (HOLD_CYCLES) @(negedge clk);
    $display("%0.3f ns  after %0d clk cycles: %s, %s", $realtime, HOLD_CYCLES, core_values(), host_values());
    $display("data outputs: m_ofs_tdata %h m_ofs_tuser %b HRDATA %h", m_ofs_tdata, m_ofs_tuser, HRDATA);
    if (errors != 0) begin
      $display("%0d samples with an unknown control output", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
