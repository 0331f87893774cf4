// ----------------------------------------------------------------------------
// paq_solver.v : target bisection, read sequencing and offset output
// ----------------------------------------------------------------------------

module paq_solver (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // frame queue
    input  wire         frame_valid,
    input  wire         frame_error,
    input  wire [143:0] frame_ctx,
    output wire         frame_ready,

    // map read port
    output wire         rd_en,
    output reg  [7:0]   rd_addr,
    input  wire [511:0] rd_data,

    // offset stream
    output wire [63:0]  m_ofs_tdata,
    output wire         m_ofs_tvalid,
    input  wire         m_ofs_tready,
    output wire         m_ofs_tlast,
    output wire [5:0]   m_ofs_tuser,

    // map ownership, summary and status
    output wire         solver_map_free,
    output wire         sum_we,
    output wire [3:0]   sum_index,
    output wire [63:0]  sum_data,
    output wire         frame_done,
    output wire [3:0]   frame_done_number,
    output wire         solver_busy,
    output wire [3:0]   last_answered,
    output wire         answered_any
);

    // ------------------------------------------------------------------------
    // Control signals
    // ------------------------------------------------------------------------

    wire        start;
    wire        frame_end;
    wire        credit_ok;
    wire        restart;
    wire        bisect;
    reg  [3:0]  pass;
    reg         output_pass;

    // ------------------------------------------------------------------------
    // Context fields
    // ------------------------------------------------------------------------

    wire signed [7:0]  ctx_ofs_min   = frame_ctx[40:33];
    wire signed [7:0]  ctx_ofs_max   = frame_ctx[48:41];
    wire        [14:0] ctx_target_lo = frame_ctx[63:49];
    wire        [14:0] ctx_target_hi = frame_ctx[78:64];
    wire        [7:0]  ctx_qp_base   = frame_ctx[94:87];
    wire        [7:0]  ctx_qp_a      = frame_ctx[102:95];
    wire        [3:0]  ctx_number    = frame_ctx[114:111];
    wire        [11:0] ctx_blocks    = frame_ctx[126:115];

    // ------------------------------------------------------------------------
    // Frame context copy
    // ------------------------------------------------------------------------

    reg               error;
    reg        [3:0]  number;
    reg        [11:0] blocks;
    reg        [7:0]  last_address;
    reg        [7:0]  last_mask;
    reg signed [8:0]  base;
    reg signed [7:0]  ofs_min;
    reg signed [7:0]  ofs_max;

    wire       [11:0] last_block = ctx_blocks - 12'd1;

    // The frame number and error flag drive m_ofs_tuser, so they are reset to
    // keep the sideband defined before the first frame.
    always @(posedge clk) begin
        if (rst) begin
            error  <= 1'b0;
            number <= 4'd0;
        end else if (start) begin
            error  <= frame_error;
            number <= ctx_number;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            blocks       <= ctx_blocks;
            last_address <= last_block[10:3];
            base         <= {1'b0, ctx_qp_a} - {1'b0, ctx_qp_base};
            ofs_min      <= ctx_ofs_min;
            ofs_max      <= ctx_ofs_max;
            last_mask    <= 8'hff >> (3'd7 - last_block[2:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    reg         busy;
    reg         map_free;
    reg         answered;
    reg  [3:0]  answered_number;

    assign frame_ready = !busy && !rst;
    assign start       = frame_valid && frame_ready;

    always @(posedge clk) begin
        if (rst) begin
            busy            <= 1'b0;
            map_free        <= 1'b1;
            answered        <= 1'b0;
            answered_number <= 4'd0;
        end else if (start) begin
            busy            <= 1'b1;
            map_free        <= frame_error;
        end else if (frame_end) begin
            busy            <= 1'b0;
            map_free        <= 1'b1;
            answered        <= 1'b1;
            answered_number <= number;
        end
    end

    assign solver_map_free = map_free;
    assign solver_busy     = busy;
    assign answered_any    = answered;
    assign last_answered   = answered_number;

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------

    reg         reading;
    reg         read_output;
    reg  [7:0]  next_address;
    reg         issue;
    reg         issue_first;
    reg         issue_last;
    reg  [7:0]  issue_mask;

    wire        pass_start = start || restart;
    wire        issue_now  = reading && (!read_output || credit_ok);
    wire        final_read = next_address == last_address;

    always @(posedge clk) begin
        if (rst) begin
            reading     <= 1'b0;
            read_output <= 1'b0;
            issue       <= 1'b0;
        end else begin
            issue <= issue_now;
            if (pass_start) begin
                reading     <= 1'b1;
                read_output <= start ? frame_error : (pass == 4'd11);
            end else if (issue_now && final_read) begin
                reading     <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_start)
            next_address <= 8'd0;
        else if (issue_now)
            next_address <= next_address + 8'd1;

        if (issue_now) begin
            rd_addr     <= next_address;
            issue_first <= next_address == 8'd0;
            issue_last  <= final_read;
            issue_mask  <= final_read ? last_mask : 8'hff;
        end
    end

    assign rd_en = issue && !error;

    // ------------------------------------------------------------------------
    // Pipeline markers, index = lane stage
    // ------------------------------------------------------------------------

    reg  [5:0]  marker_valid;
    reg  [6:0]  marker_first;
    reg  [7:0]  marker_last;
    reg  [7:0]  block_valid;

    always @(posedge clk) begin
        if (rst) begin
            marker_valid <= 6'd0;
            marker_first <= 7'd0;
            marker_last  <= 8'd0;
        end else begin
            marker_valid <= {marker_valid[4:0], issue};
            marker_first <= {marker_first[5:0], issue && issue_first};
            marker_last  <= {marker_last[6:0],  issue && issue_last};
        end
    end

    always @(posedge clk) begin
        block_valid <= issue ? issue_mask : 8'd0;
    end

    // Restart the reads when the last block of a pass reaches the clamp stage,
    // so the next pass's first read lands eight cycles after this one's last.
    assign restart = marker_last[5] && busy && !output_pass;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire        lane_clk;

    paq_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    reg  [14:0] target;
    wire [63:0] offsets;

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : lane_gen
            paq_solver_lane u_lane (
                .clk         (lane_clk),
                .rd_data     (rd_data[64*k +: 64]),
                .block_valid (block_valid[k]),
                .target      (target),
                .base        (base),
                .ofs_min     (ofs_min),
                .ofs_max     (ofs_max),
                .offset      (offsets[8*k +: 8])
            );
        end
    endgenerate

    wire signed [19:0] pass_sum;

    paq_lane_sum u_lane_sum (
        .clk        (lane_clk),
        .offsets    (offsets),
        .pass_first (marker_first[6]),
        .pass_sum   (pass_sum)
    );

    // ------------------------------------------------------------------------
    // Bisection
    // ------------------------------------------------------------------------

    reg  [14:0] low;
    reg  [14:0] high;
    reg  [14:0] best;
    reg  signed [19:0] best_sum;
    reg         found;
    reg         all_positive;
    reg         nofit_low;
    reg         nofit_high;
    reg         zero;

    assign bisect = marker_last[7] && busy && !output_pass;

    wire        sum_nonnegative   = !pass_sum[19];
    wire        sum_nonpositive   = pass_sum[19] || (pass_sum == 20'sd0);
    wire        found_next        = found || sum_nonnegative;
    wire        all_positive_next = all_positive && !sum_nonpositive;
    wire [15:0] upper_sum         = {1'b0, target} + {1'b0, high};
    wire [15:0] lower_sum         = {1'b0, low} + {1'b0, target};
    wire [15:0] start_sum         = {1'b0, ctx_target_lo} + {1'b0, ctx_target_hi};

    always @(posedge clk) begin
        if (rst) begin
            pass        <= 4'd0;
            output_pass <= 1'b0;
        end else if (start) begin
            pass        <= 4'd0;
            output_pass <= frame_error;
        end else if (bisect) begin
            pass        <= pass + 4'd1;
            output_pass <= pass == 4'd11;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            low          <= ctx_target_lo;
            high         <= ctx_target_hi;
            target       <= start_sum[15:1];
            best         <= 15'd0;
            best_sum     <= 20'sd0;
            found        <= 1'b0;
            all_positive <= 1'b1;
            nofit_low    <= 1'b0;
            nofit_high   <= 1'b0;
            zero         <= frame_error;
        end else if (bisect) begin
            if (sum_nonnegative) begin
                best     <= target;
                best_sum <= pass_sum;
                low      <= target;
            end else begin
                high     <= target;
            end
            found        <= found_next;
            all_positive <= all_positive_next;

            if (pass == 4'd11) begin
                target     <= sum_nonnegative ? target : best;
                nofit_low  <= !found_next;
                nofit_high <= all_positive_next;
                zero       <= !found_next || all_positive_next;
            end else if (sum_nonnegative) begin
                target     <= upper_sum[15:1];
            end else begin
                target     <= lower_sum[15:1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Offset output
    // ------------------------------------------------------------------------

    paq_offset_packer u_packer (
        .clk          (clk),
        .lane_clk     (lane_clk),
        .rst          (rst),
        .issue        (issue_now && read_output),
        .credit_ok    (credit_ok),
        .push         (marker_valid[5] && output_pass),
        .push_first   (marker_first[5]),
        .push_last    (marker_last[5]),
        .zero         (zero),
        .offsets      (offsets),
        .frame_error  (error),
        .frame_number (number),
        .m_ofs_tdata  (m_ofs_tdata),
        .m_ofs_tvalid (m_ofs_tvalid),
        .m_ofs_tready (m_ofs_tready),
        .m_ofs_tlast  (m_ofs_tlast),
        .m_ofs_tuser  (m_ofs_tuser),
        .frame_end    (frame_end)
    );

    // ------------------------------------------------------------------------
    // Summary and frame done
    // ------------------------------------------------------------------------

    wire [14:0] final_target = zero ? 15'd0 : best;
    wire [19:0] final_sum    = zero ? 20'd0 : best_sum;

    assign sum_we            = frame_end;
    assign sum_index         = number;
    assign sum_data          = {9'd0, final_sum, blocks, final_target,
                                1'b0, nofit_high, nofit_low, error, number};
    assign frame_done        = frame_end;
    assign frame_done_number = number;

endmodule
