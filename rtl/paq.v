// ----------------------------------------------------------------------------
// paq.v : Hasselt-PAQ quality lookahead engine top
// ----------------------------------------------------------------------------
module paq #(
    parameter LANES = `ifdef PAQ_LANES `PAQ_LANES `else 4 `endif
) (
    input         clk,
    input         rst_n,

    input  [63:0] s_src_tdata,
    input         s_src_tvalid,
    output        s_src_tready,
    input         s_src_tlast,
    input  [12:0] s_src_tuser,

    input  [63:0] s_rec0_tdata,
    input         s_rec0_tvalid,
    output        s_rec0_tready,
    input         s_rec0_tlast,
    input  [12:0] s_rec0_tuser,

    input  [63:0] s_rec1_tdata,
    input         s_rec1_tvalid,
    output        s_rec1_tready,
    input         s_rec1_tlast,
    input  [12:0] s_rec1_tuser,

    output [63:0] m_ofs_tdata,
    output        m_ofs_tvalid,
    input         m_ofs_tready,
    output        m_ofs_tlast,
    output [5:0]  m_ofs_tuser,

    input         HCLK,
    input         HRESETn,
    input         HSEL,
    input  [11:0] HADDR,
    input  [1:0]  HTRANS,
    input         HWRITE,
    input  [2:0]  HSIZE,
    input  [31:0] HWDATA,
    input         HREADY,
    output [31:0] HRDATA,
    output        HREADYOUT,
    output        HRESP,
    output        irq,

    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // A token matures 64 cycles after issue. The moment and similarity
    // pipelines take 59 cycles from the last beat to the last record, and
    // this must be raised if they grow.
    localparam QUEUE_DELAY = 64;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    wire core_rst;

    paq_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .core_rst    (core_rst)
    );

    // ------------------------------------------------------------------------
    // Ingest and frame queue
    // ------------------------------------------------------------------------
    wire [86:0]        settings;
    wire               settings_valid;
    wire               pix_valid;
    wire [8*LANES-1:0] pix_src;
    wire [8*LANES-1:0] pix_rec0;
    wire [8*LANES-1:0] pix_rec1;
    wire               pix_seg_last;
    wire [5:0]         pix_col;
    wire               pix_row_first;
    wire               pix_row_last;
    wire [4:0]         pix_height;
    wire [10:0]        pix_block;
    wire               pix_frame_first;
    wire [143:0]       ctx;
    wire               tok_valid;
    wire               tok_error;
    wire [143:0]       tok_ctx;
    wire               queue_ready;
    wire               queue_normal_pending;
    wire               solver_map_free;
    wire               framing_error;
    wire               status_read;

    paq_ingest #(.LANES(LANES)) u_ingest (
        .clk                  (clk),
        .rst                  (core_rst),
        .settings             (settings),
        .settings_valid       (settings_valid),
        .s_src_tdata          (s_src_tdata),
        .s_src_tvalid         (s_src_tvalid),
        .s_src_tready         (s_src_tready),
        .s_src_tlast          (s_src_tlast),
        .s_src_tuser          (s_src_tuser),
        .s_rec0_tdata         (s_rec0_tdata),
        .s_rec0_tvalid        (s_rec0_tvalid),
        .s_rec0_tready        (s_rec0_tready),
        .s_rec0_tlast         (s_rec0_tlast),
        .s_rec0_tuser         (s_rec0_tuser),
        .s_rec1_tdata         (s_rec1_tdata),
        .s_rec1_tvalid        (s_rec1_tvalid),
        .s_rec1_tready        (s_rec1_tready),
        .s_rec1_tlast         (s_rec1_tlast),
        .s_rec1_tuser         (s_rec1_tuser),
        .pix_valid            (pix_valid),
        .pix_src              (pix_src),
        .pix_rec0             (pix_rec0),
        .pix_rec1             (pix_rec1),
        .pix_seg_last         (pix_seg_last),
        .pix_col              (pix_col),
        .pix_row_first        (pix_row_first),
        .pix_row_last         (pix_row_last),
        .pix_height           (pix_height),
        .pix_block            (pix_block),
        .pix_frame_first      (pix_frame_first),
        .ctx                  (ctx),
        .tok_valid            (tok_valid),
        .tok_error            (tok_error),
        .tok_ctx              (tok_ctx),
        .queue_ready          (queue_ready),
        .queue_normal_pending (queue_normal_pending),
        .solver_map_free      (solver_map_free),
        .framing_error        (framing_error),
        .status_read          (status_read)
    );

    wire         frame_valid;
    wire         frame_error;
    wire [143:0] frame_ctx;
    wire         frame_ready;

    paq_frame_queue #(.QUEUE_DELAY(QUEUE_DELAY)) u_frame_queue (
        .clk                  (clk),
        .rst                  (core_rst),
        .tok_valid            (tok_valid),
        .tok_error            (tok_error),
        .tok_ctx              (tok_ctx),
        .queue_ready          (queue_ready),
        .queue_normal_pending (queue_normal_pending),
        .frame_valid          (frame_valid),
        .frame_error          (frame_error),
        .frame_ctx            (frame_ctx),
        .frame_ready          (frame_ready)
    );

    // ------------------------------------------------------------------------
    // Moment and similarity
    // ------------------------------------------------------------------------
    wire         blk_valid;
    wire [167:0] blk_sums;
    wire [4:0]   blk_height;
    wire [10:0]  blk_index;

    paq_moment #(.LANES(LANES)) u_moment (
        .clk           (clk),
        .rst           (core_rst),
        .test_enable   (scan_en),
        .pix_valid     (pix_valid),
        .pix_src       (pix_src),
        .pix_rec0      (pix_rec0),
        .pix_rec1      (pix_rec1),
        .pix_seg_last  (pix_seg_last),
        .pix_col       (pix_col),
        .pix_row_first (pix_row_first),
        .pix_row_last  (pix_row_last),
        .pix_height    (pix_height),
        .pix_block     (pix_block),
        .blk_valid     (blk_valid),
        .blk_sums      (blk_sums),
        .blk_height    (blk_height),
        .blk_index     (blk_index)
    );

    wire        rec_valid;
    wire [2:0]  rec_bank;
    wire [7:0]  rec_addr;
    wire [63:0] rec_data;
    wire        rec_last;

    paq_similarity u_similarity (
        .clk         (clk),
        .rst         (core_rst),
        .test_enable (scan_en),
        .blk_valid   (blk_valid),
        .blk_sums    (blk_sums),
        .blk_height  (blk_height),
        .blk_index   (blk_index),
        .ctx         (ctx),
        .rec_valid   (rec_valid),
        .rec_bank    (rec_bank),
        .rec_addr    (rec_addr),
        .rec_data    (rec_data),
        .rec_last    (rec_last)
    );

    // ------------------------------------------------------------------------
    // Map, solver and summary ring
    // ------------------------------------------------------------------------
    wire         rd_en;
    wire [7:0]   rd_addr;
    wire [511:0] rd_data;

    paq_map u_map (
        .clk       (clk),
        .rec_valid (rec_valid),
        .rec_bank  (rec_bank),
        .rec_addr  (rec_addr),
        .rec_data  (rec_data),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    wire        sum_we;
    wire [3:0]  sum_index;
    wire [63:0] sum_data;
    wire        frame_done;
    wire [3:0]  frame_done_number;
    wire        solver_busy;
    wire [3:0]  last_answered;
    wire        answered_any;

    paq_solver u_solver (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .frame_valid       (frame_valid),
        .frame_error       (frame_error),
        .frame_ctx         (frame_ctx),
        .frame_ready       (frame_ready),
        .rd_en             (rd_en),
        .rd_addr           (rd_addr),
        .rd_data           (rd_data),
        .m_ofs_tdata       (m_ofs_tdata),
        .m_ofs_tvalid      (m_ofs_tvalid),
        .m_ofs_tready      (m_ofs_tready),
        .m_ofs_tlast       (m_ofs_tlast),
        .m_ofs_tuser       (m_ofs_tuser),
        .solver_map_free   (solver_map_free),
        .sum_we            (sum_we),
        .sum_index         (sum_index),
        .sum_data          (sum_data),
        .frame_done        (frame_done),
        .frame_done_number (frame_done_number),
        .solver_busy       (solver_busy),
        .last_answered     (last_answered),
        .answered_any      (answered_any)
    );

    wire [3:0]  sum_rd_index;
    wire [63:0] sum_rd_data;

    paq_summary u_summary (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .sum_we       (sum_we),
        .sum_index    (sum_index),
        .sum_data     (sum_data),
        .sum_rd_index (sum_rd_index),
        .sum_rd_data  (sum_rd_data)
    );

    // ------------------------------------------------------------------------
    // Host crossings
    // ------------------------------------------------------------------------
    wire [8:0] core_status = {answered_any, last_answered, solver_busy,
                              !solver_map_free, framing_error, settings_valid};

    wire        commit_req;
    wire [86:0] commit_data;
    wire        commit_ack;
    wire        status_req;
    wire        status_ack;
    wire [8:0]  status_data;
    wire        summary_req;
    wire [3:0]  summary_index;
    wire        summary_ack;
    wire [63:0] summary_data;
    wire        done_req;
    wire        done_ack;
    wire [3:0]  done_number;
    wire        host_reset_state;
    wire        core_reset_state;

    paq_host_core u_host_core (
        .clk               (clk),
        .rst               (core_rst),
        .commit_req        (commit_req),
        .commit_data       (commit_data),
        .commit_ack        (commit_ack),
        .status_req        (status_req),
        .status_ack        (status_ack),
        .status_data       (status_data),
        .summary_req       (summary_req),
        .summary_index     (summary_index),
        .summary_ack       (summary_ack),
        .summary_data      (summary_data),
        .done_req          (done_req),
        .done_ack          (done_ack),
        .done_number       (done_number),
        .host_reset_state  (host_reset_state),
        .core_reset_state  (core_reset_state),
        .settings          (settings),
        .settings_valid    (settings_valid),
        .core_status       (core_status),
        .status_read       (status_read),
        .sum_rd_index      (sum_rd_index),
        .sum_rd_data       (sum_rd_data),
        .frame_done        (frame_done),
        .frame_done_number (frame_done_number)
    );

    paq_host u_host (
        .hclk             (HCLK),
        .hresetn          (HRESETn),
        .test_enable      (scan_en),
        .hsel             (HSEL),
        .haddr            (HADDR),
        .htrans           (HTRANS),
        .hwrite           (HWRITE),
        .hsize            (HSIZE),
        .hwdata           (HWDATA),
        .hready           (HREADY),
        .hrdata           (HRDATA),
        .hreadyout        (HREADYOUT),
        .hresp            (HRESP),
        .irq              (irq),
        .commit_req       (commit_req),
        .commit_data      (commit_data),
        .commit_ack       (commit_ack),
        .status_req       (status_req),
        .status_ack       (status_ack),
        .status_data      (status_data),
        .summary_req      (summary_req),
        .summary_index    (summary_index),
        .summary_ack      (summary_ack),
        .summary_data     (summary_data),
        .done_req         (done_req),
        .done_ack         (done_ack),
        .done_number      (done_number),
        .host_reset_state (host_reset_state),
        .core_reset_state (core_reset_state)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
