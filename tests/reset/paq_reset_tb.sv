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
  localparam int  CORE_RESET   = 32;
  localparam int  HOST_RESET   = 16;
  localparam int  GAP_CYCLES   = 200;
  localparam int  HOLD_CYCLES  = 400;

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  reg clk     = 1'b0;
  reg HCLK    = 1'b0;
  reg rst_n;
  reg HRESETn;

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
  // unknown. With the inputs idle, every checked output must hold its reset
  // level from the release of its own reset.

  localparam logic [12:0] CORE_IDLE = 13'b0_0_0_0_0_00000000;
  localparam logic [2:0]  HOST_IDLE = 3'b1_0_0;

  wire [12:0] core_outputs = {s_src_tready, s_rec0_tready, s_rec1_tready, m_ofs_tvalid, m_ofs_tlast, scan_out};
  wire [2:0]  host_outputs = {HREADYOUT, HRESP, irq};

  int    errors = 0;
  bit    core_checking = 1'b0;
  bit    host_checking = 1'b0;
  int    core_cycle = 0;
  int    host_cycle = 0;
  string order;

  function automatic string core_values();
    return $sformatf("s_src_tready %b s_rec0_tready %b s_rec1_tready %b m_ofs_tvalid %b m_ofs_tlast %b scan_out %b",
                     s_src_tready, s_rec0_tready, s_rec1_tready, m_ofs_tvalid, m_ofs_tlast, scan_out);
  endfunction

  function automatic string host_values();
    return $sformatf("HREADYOUT %b HRESP %b irq %b", HREADYOUT, HRESP, irq);
  endfunction

  always @(negedge clk)
    if (core_checking) begin
      if (core_outputs !== CORE_IDLE) begin
        if (errors < 10)
          $display("%0.3f ns  %s: core output off its reset level %0d clk cycles after rst_n: %s",
                   $realtime, order, core_cycle, core_values());
        errors++;
      end
      core_cycle++;
    end

  always @(negedge HCLK)
    if (host_checking) begin
      if (host_outputs !== HOST_IDLE) begin
        if (errors < 10)
          $display("%0.3f ns  %s: host output off its reset level %0d HCLK cycles after HRESETn: %s",
                   $realtime, order, host_cycle, host_values());
        errors++;
      end
      host_cycle++;
    end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset is asserted at once and released at the falling edge after
  // exactly CORE_RESET or HOST_RESET rising edges. Checking starts at that
  // falling edge, which is cycle 0.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    core_checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0.3f ns  %s: rst_n released after %0d clk cycles: %s", $realtime, order, CORE_RESET, core_values());
  endtask

  task automatic host_reset();
    HRESETn = 1'b0;
    repeat (HOST_RESET) @(posedge HCLK);
    host_checking = 1'b1;
    @(negedge HCLK);
    HRESETn = 1'b1;
    $display("%0.3f ns  %s: HRESETn released after %0d HCLK cycles: %s", $realtime, order, HOST_RESET, host_values());
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +order=both asserts the two resets together at time 0. core_first and
  // host_first assert one of them at time 0 with the other domain unknown
  // and its reset high, and the other GAP_CYCLES clk cycles after the first
  // is released.
  initial begin
    if (!$value$plusargs("order=%s", order)) order = "both";

    if (order == "both") begin
      fork
        core_reset();
        host_reset();
      join
    end else if (order == "core_first") begin
      HRESETn = 1'b1;
      core_reset();
      repeat (GAP_CYCLES) @(negedge clk);
      @(negedge HCLK);
      host_reset();
    end else if (order == "host_first") begin
      rst_n = 1'b1;
      host_reset();
      repeat (GAP_CYCLES) @(negedge clk);
      core_reset();
    end else begin
      $display("unknown order %s", order);
      $finish;
    end

    repeat (HOLD_CYCLES) @(negedge clk);
    $display("%0.3f ns  %s: after %0d clk cycles: %s, %s", $realtime, order, HOLD_CYCLES, core_values(), host_values());
    $display("%s: data outputs m_ofs_tdata %h m_ofs_tuser %b HRDATA %h", order, m_ofs_tdata, m_ofs_tuser, HRDATA);
    if (errors != 0) begin
      $display("%s: %0d samples off their reset level", order, errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
