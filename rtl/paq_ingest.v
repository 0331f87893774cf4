// ----------------------------------------------------------------------------
// paq_ingest.v : stream join, framing and frame context
// ----------------------------------------------------------------------------
module paq_ingest #(
    parameter LANES = 8
) (
    input                  clk,
    input                  rst,

    input  [86:0]          settings,
    input                  settings_valid,

    input  [63:0]          s_src_tdata,
    input                  s_src_tvalid,
    output                 s_src_tready,
    input                  s_src_tlast,
    input  [12:0]          s_src_tuser,
    input  [63:0]          s_rec0_tdata,
    input                  s_rec0_tvalid,
    output                 s_rec0_tready,
    input                  s_rec0_tlast,
    input  [12:0]          s_rec0_tuser,
    input  [63:0]          s_rec1_tdata,
    input                  s_rec1_tvalid,
    output                 s_rec1_tready,
    input                  s_rec1_tlast,
    input  [12:0]          s_rec1_tuser,

    output                 pix_valid,
    output [8*LANES-1:0]   pix_src,
    output [8*LANES-1:0]   pix_rec0,
    output [8*LANES-1:0]   pix_rec1,
    output                 pix_seg_last,
    output [5:0]           pix_col,
    output                 pix_row_first,
    output                 pix_row_last,
    output [4:0]           pix_height,
    output [10:0]          pix_block,
    output                 pix_frame_first,
    output [143:0]         ctx,

    output                 tok_valid,
    output                 tok_error,
    output [143:0]         tok_ctx,
    input                  queue_ready,
    input                  queue_normal_pending,
    input                  solver_map_free,

    output                 framing_error,
    input                  status_read
);

    localparam [1:0] STATE_HUNT  = 2'd0;
    localparam [1:0] STATE_START = 2'd1;
    localparam [1:0] STATE_RUN   = 2'd2;

    localparam BEAT_BITS = 78;

    // ------------------------------------------------------------------------
    // Settings in force
    // ------------------------------------------------------------------------
    reg [86:0] set_q;
    reg        set_valid_q;
    reg [11:0] set_blocks_q;

    wire [6:0]  settings_cols   = settings[6:0];
    wire [10:0] settings_lines  = settings[17:7];
    wire [7:0]  settings_rows   = {1'b0, settings_lines[10:4]} + {7'd0, (settings_lines[3:0] != 4'd0)};
    wire [11:0] settings_blocks = settings_cols * settings_rows;

    // Blocks is taken from the same settings word as set_q, so the two never
    // disagree after a commit.
    always @(posedge clk) begin
        set_q        <= settings;
        set_blocks_q <= settings_blocks;
    end

    always @(posedge clk) begin
        if (rst) begin
            set_valid_q <= 1'b0;
        end else begin
            set_valid_q <= settings_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffers
    // ------------------------------------------------------------------------
    wire                 allow;
    wire [2:0]           head_valid;
    wire [BEAT_BITS-1:0] head_src;
    wire [BEAT_BITS-1:0] head_rec0;
    wire [BEAT_BITS-1:0] head_rec1;
    reg  [2:0]           pop;

    paq_skid #(.WIDTH(BEAT_BITS)) u_skid_src (
        .clk        (clk),
        .rst        (rst),
        .allow      (allow),
        .s_data     ({s_src_tuser, s_src_tlast, s_src_tdata}),
        .s_valid    (s_src_tvalid),
        .s_ready    (s_src_tready),
        .head_data  (head_src),
        .head_valid (head_valid[0]),
        .pop        (pop[0])
    );

    paq_skid #(.WIDTH(BEAT_BITS)) u_skid_rec0 (
        .clk        (clk),
        .rst        (rst),
        .allow      (allow),
        .s_data     ({s_rec0_tuser, s_rec0_tlast, s_rec0_tdata}),
        .s_valid    (s_rec0_tvalid),
        .s_ready    (s_rec0_tready),
        .head_data  (head_rec0),
        .head_valid (head_valid[1]),
        .pop        (pop[1])
    );

    paq_skid #(.WIDTH(BEAT_BITS)) u_skid_rec1 (
        .clk        (clk),
        .rst        (rst),
        .allow      (allow),
        .s_data     ({s_rec1_tuser, s_rec1_tlast, s_rec1_tdata}),
        .s_valid    (s_rec1_tvalid),
        .s_ready    (s_rec1_tready),
        .head_data  (head_rec1),
        .head_valid (head_valid[2]),
        .pop        (pop[2])
    );

    // ------------------------------------------------------------------------
    // Head fields
    // ------------------------------------------------------------------------
    wire [2:0] head_last   = {head_rec1[64],    head_rec0[64],    head_src[64]};
    wire [2:0] head_sof    = {head_rec1[65],    head_rec0[65],    head_src[65]};
    wire [3:0] number_src  = head_src[69:66];
    wire [3:0] number_rec0 = head_rec0[69:66];
    wire [3:0] number_rec1 = head_rec1[69:66];
    wire [7:0] qp_base     = head_src[77:70];
    wire [7:0] qp_a        = head_rec0[77:70];
    wire [7:0] qp_b        = head_rec1[77:70];

    wire all_valid = &head_valid;
    wire all_sof   = all_valid && (&head_sof);

    // Stream x is ahead of y when (x - y) mod 16 is 1 to 7
    wire [3:0] diff_rec0_src  = number_rec0 - number_src;
    wire [3:0] diff_rec1_src  = number_rec1 - number_src;
    wire [3:0] diff_rec1_rec0 = number_rec1 - number_rec0;

    wire src_ahead_rec0  = (diff_rec0_src  != 4'd0) &&  diff_rec0_src[3];
    wire rec0_ahead_src  = (diff_rec0_src  != 4'd0) && !diff_rec0_src[3];
    wire src_ahead_rec1  = (diff_rec1_src  != 4'd0) &&  diff_rec1_src[3];
    wire rec1_ahead_src  = (diff_rec1_src  != 4'd0) && !diff_rec1_src[3];
    wire rec0_ahead_rec1 = (diff_rec1_rec0 != 4'd0) &&  diff_rec1_rec0[3];
    wire rec1_ahead_rec0 = (diff_rec1_rec0 != 4'd0) && !diff_rec1_rec0[3];

    wire [2:0] behind = {src_ahead_rec1 || rec0_ahead_rec1,
                         src_ahead_rec0 || rec1_ahead_rec0,
                         rec0_ahead_src || rec1_ahead_src};

    wire numbers_equal = (number_src == number_rec0) && (number_src == number_rec1);

    // A difference of eight counts as ahead for the earlier stream in the
    // order s_src, s_rec0, s_rec1, so unequal numbers always leave a stream
    // behind and the drop of every stream is never selected.
    wire [2:0] mismatch_drop = (behind != 3'b000) ? behind : 3'b111;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    reg  [1:0]   state_q;
    reg  [143:0] ctx_q;
    reg  [3:0]   frame_number_q;
    reg  [3:0]   next_number_q;
    reg  [3:0]   last_issued_q;
    reg          issued_any_q;
    reg  [6:0]   beat_q;
    reg  [10:0]  line_q;
    reg  [10:0]  row_base_q;
    reg  [10:0]  gate_line_q;
    reg          phase_q;
    reg          sticky_q;

    reg          tok_valid_q;
    reg          tok_error_q;
    reg  [143:0] tok_ctx_q;

    wire [6:0]  frame_cols  = ctx_q[6:0];
    wire [10:0] frame_lines = ctx_q[17:7];
    wire [6:0]  beat_final  = {frame_cols[5:0] - 6'd1, 1'b1};

    wire last_group  = (LANES == 8) || phase_q;
    wire first_group = (LANES == 8) || !phase_q;
    wire line_end    = (beat_q == beat_final);
    wire frame_end   = line_end && (line_q == frame_lines - 11'd1);
    wire at_gate     = (line_q == gate_line_q) && (beat_q == 7'd0) && first_group;

    wire gate_open = !queue_normal_pending && solver_map_free && !(tok_valid_q && !tok_error_q);

    wire [143:0] start_ctx = {17'd0, set_blocks_q, number_src, qp_b, qp_a, qp_base, set_q};
    wire [143:0] skip_ctx  = {17'd0, set_blocks_q, next_number_q, 24'd0, set_q};

    // ------------------------------------------------------------------------
    // Join decisions
    // ------------------------------------------------------------------------
    wire in_hunt  = (state_q == STATE_HUNT);
    wire in_start = (state_q == STATE_START);
    wire in_run   = (state_q == STATE_RUN);

    wire frame_first_beat = (line_q == 11'd0) && (beat_q == 7'd0);
    wire sof_bad   = (head_sof != 3'b000) && !frame_first_beat;
    wire last_bad  = (head_last != {3{line_end}});
    wire run_check = in_run && all_valid && queue_ready && first_group;
    wire run_break = run_check && (sof_bad || last_bad);
    wire gate_wait = in_run && all_valid && at_gate && !gate_open;
    wire qp_bad    = (qp_b <= qp_a);

    wire hunt_discard  = in_hunt && ((head_valid & ~head_sof) != 3'b000);
    wire hunt_mismatch = in_hunt && all_sof && !numbers_equal;
    wire hunt_start    = in_hunt && all_sof && numbers_equal && set_valid_q && queue_ready;

    // Fast start: a frame that needs no error frame ahead of it and has a
    // clean first beat takes that beat in the hunt cycle, so back-to-back
    // frames lose no cycle. Every other start goes through state start.
    wire skip_due   = issued_any_q && (number_src != last_issued_q) &&
                      (number_src != last_issued_q + 4'd1);
    wire fast_start = hunt_start && !skip_due && !qp_bad && (head_last == 3'b000) &&
                      (set_q[17:8] != 10'd0);

    wire start_skip  = in_start && (next_number_q != frame_number_q) && queue_ready;
    wire start_frame = in_start && (next_number_q == frame_number_q) && queue_ready;

    wire advance   = in_run && all_valid && queue_ready && !run_break && !gate_wait || fast_start;
    wire beat_pop  = advance && last_group;
    wire frame_done = beat_pop && frame_end;

    assign allow = set_valid_q && !gate_wait;

    // A break on the first beat pops the three start-of-frame heads, so that
    // the hunt does not find the same frame again.
    always @(*) begin
        pop = 3'b000;
        if (hunt_mismatch) begin
            pop = mismatch_drop;
        end else if (in_hunt && !fast_start) begin
            pop = head_valid & ~head_sof;
        end else if (start_frame && qp_bad) begin
            pop = 3'b111;
        end else if (run_break && frame_first_beat) begin
            pop = 3'b111;
        end else if (beat_pop) begin
            pop = 3'b111;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            state_q       <= STATE_HUNT;
            last_issued_q <= 4'd0;
            issued_any_q  <= 1'b0;
        end else begin
            case (state_q)
                STATE_HUNT: begin
                    if (fast_start) begin
                        last_issued_q <= number_src;
                        issued_any_q  <= 1'b1;
                        state_q       <= STATE_RUN;
                    end else if (hunt_start) begin
                        state_q <= STATE_START;
                    end
                end
                STATE_START: begin
                    if (start_frame) begin
                        last_issued_q <= frame_number_q;
                        issued_any_q  <= 1'b1;
                        state_q       <= qp_bad ? STATE_HUNT : STATE_RUN;
                    end
                end
                default: begin
                    if (run_break || frame_done) begin
                        state_q <= STATE_HUNT;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (hunt_start) begin
            frame_number_q <= number_src;
            if (issued_any_q && (number_src != last_issued_q)) begin
                next_number_q <= last_issued_q + 4'd1;
            end else begin
                next_number_q <= number_src;
            end
        end else if (start_skip) begin
            next_number_q <= next_number_q + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ctx_q       <= 144'd0;
            gate_line_q <= 11'd0;
        end else if (start_frame || fast_start) begin
            ctx_q       <= start_ctx;
            gate_line_q <= (set_q[17:7] > 11'd15) ? 11'd15 : set_q[17:7] - 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Position in the frame
    // ------------------------------------------------------------------------
    // Position returns to zero when a frame ends, so that a fast start finds
    // it there.
    always @(posedge clk) begin
        if (rst || start_frame || run_break || frame_done) begin
            beat_q     <= 7'd0;
            line_q     <= 11'd0;
            row_base_q <= 11'd0;
            phase_q    <= 1'b0;
        end else if (advance) begin
            phase_q <= (LANES == 4) && !phase_q;
            if (last_group) begin
                if (line_end) begin
                    beat_q <= 7'd0;
                    line_q <= line_q + 11'd1;
                    if (line_q[3:0] == 4'd15) begin
                        row_base_q <= row_base_q + {4'd0, frame_cols};
                    end
                end else begin
                    beat_q <= beat_q + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            tok_valid_q <= 1'b0;
            tok_error_q <= 1'b0;
        end else begin
            tok_valid_q <= start_skip || start_frame && qp_bad || run_break || frame_done;
            tok_error_q <= !frame_done;
        end
    end

    always @(posedge clk) begin
        if (start_skip) begin
            tok_ctx_q <= skip_ctx;
        end else if (start_frame) begin
            tok_ctx_q <= start_ctx;
        end else if (run_break || frame_done) begin
            tok_ctx_q <= ctx_q;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky framing error
    // ------------------------------------------------------------------------
    wire framing_event = hunt_discard || hunt_mismatch || run_break || start_frame && qp_bad;

    always @(posedge clk) begin
        if (rst) begin
            sticky_q <= 1'b0;
        end else if (framing_event) begin
            sticky_q <= 1'b1;
        end else if (status_read) begin
            sticky_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel groups
    // ------------------------------------------------------------------------
    reg                 pix_valid_q;
    reg [8*LANES-1:0]   pix_src_q;
    reg [8*LANES-1:0]   pix_rec0_q;
    reg [8*LANES-1:0]   pix_rec1_q;
    reg                 pix_seg_last_q;
    reg [5:0]           pix_col_q;
    reg                 pix_row_first_q;
    reg                 pix_row_last_q;
    reg [4:0]           pix_height_q;
    reg [10:0]          pix_block_q;
    reg                 pix_frame_first_q;

    wire [8*LANES-1:0] group_src;
    wire [8*LANES-1:0] group_rec0;
    wire [8*LANES-1:0] group_rec1;

    generate
        if (LANES == 8) begin : g_full_beat
            assign group_src  = head_src[63:0];
            assign group_rec0 = head_rec0[63:0];
            assign group_rec1 = head_rec1[63:0];
        end else begin : g_half_beat
            assign group_src  = phase_q ? head_src[63:32]  : head_src[31:0];
            assign group_rec0 = phase_q ? head_rec0[63:32] : head_rec0[31:0];
            assign group_rec1 = phase_q ? head_rec1[63:32] : head_rec1[31:0];
        end
    endgenerate

    // A fast start forms its first group before the context is loaded.
    wire [10:0] group_lines = in_hunt ? set_q[17:7] : frame_lines;
    wire [10:0] row_lines   = group_lines - {line_q[10:4], 4'd0};

    // A frame that breaks after the first beat of a segment leaves the moment
    // pre-accumulator open. One closing group is sent as the first line of a
    // block row, so it only rewrites a column entry and emits no block.
    wire segment_flush = run_break && beat_q[0];

    always @(posedge clk) begin
        if (rst) begin
            pix_valid_q <= 1'b0;
        end else begin
            pix_valid_q <= advance || segment_flush;
        end
    end

    always @(posedge clk) begin
        if (segment_flush) begin
            pix_seg_last_q  <= 1'b1;
            pix_col_q       <= beat_q[6:1];
            pix_row_first_q <= 1'b1;
            pix_row_last_q  <= 1'b0;
        end else if (advance) begin
            pix_src_q         <= group_src;
            pix_rec0_q        <= group_rec0;
            pix_rec1_q        <= group_rec1;
            pix_seg_last_q    <= beat_q[0] && last_group;
            pix_col_q         <= beat_q[6:1];
            pix_row_first_q   <= (line_q[3:0] == 4'd0);
            pix_row_last_q    <= (line_q[3:0] == 4'd15) || (line_q == group_lines - 11'd1);
            pix_height_q      <= (row_lines > 11'd15) ? 5'd16 : row_lines[4:0];
            pix_block_q       <= row_base_q + {5'd0, beat_q[6:1]};
            pix_frame_first_q <= (line_q[10:4] == 7'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Context for the similarity unit
    // ------------------------------------------------------------------------

    // The similarity unit takes the context with block 0, which leaves the
    // moment unit as late as two cycles after the last beat of a one-row
    // frame. The copy is one cycle late, so a fast start of the next frame
    // does not reach it before then.
    reg [143:0] ctx_late_q;

    always @(posedge clk) begin
        ctx_late_q <= ctx_q;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign pix_valid       = pix_valid_q;
    assign pix_src         = pix_src_q;
    assign pix_rec0        = pix_rec0_q;
    assign pix_rec1        = pix_rec1_q;
    assign pix_seg_last    = pix_seg_last_q;
    assign pix_col         = pix_col_q;
    assign pix_row_first   = pix_row_first_q;
    assign pix_row_last    = pix_row_last_q;
    assign pix_height      = pix_height_q;
    assign pix_block       = pix_block_q;
    assign pix_frame_first = pix_frame_first_q;
    assign ctx             = ctx_late_q;

    assign tok_valid = tok_valid_q;
    assign tok_error = tok_error_q;
    assign tok_ctx   = tok_ctx_q;

    assign framing_error = sticky_q;

endmodule
