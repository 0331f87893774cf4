// ----------------------------------------------------------------------------
// paq_host_core.v : core side of the host crossings
// ----------------------------------------------------------------------------
module paq_host_core (
    input         clk,
    input         rst,

    input         commit_req,
    input  [86:0] commit_data,
    output        commit_ack,

    input         status_req,
    output        status_ack,
    output [8:0]  status_data,

    input         summary_req,
    input  [3:0]  summary_index,
    output        summary_ack,
    output [63:0] summary_data,

    output        done_req,
    input         done_ack,
    output [3:0]  done_number,

    input         host_reset_state,
    output        core_reset_state,

    output [86:0] settings,
    output        settings_valid,

    input  [8:0]  core_status,
    output        status_read,

    output [3:0]  sum_rd_index,
    input  [63:0] sum_rd_data,

    input         frame_done,
    input  [3:0]  frame_done_number
);

    // ------------------------------------------------------------------------
    // Reset state crossing
    // ------------------------------------------------------------------------
    reg  core_reset_state_q;
    wire host_in_reset;

    always @(posedge clk) begin
        core_reset_state_q <= rst;
    end

    assign core_reset_state = core_reset_state_q;

    paq_sync u_host_reset_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (host_reset_state),
        .sync_out (host_in_reset)
    );

    // ------------------------------------------------------------------------
    // Settings commit and legality check
    // ------------------------------------------------------------------------
    wire        commit_take;
    reg  [2:0]  check_q;
    reg  [7:0]  rows_q;
    reg  [6:0]  cols_check_q;
    reg  [14:0] blocks_q;
    reg         range_ok_q;
    reg         order_ok_q;
    reg  [86:0] settings_q;
    reg         settings_valid_q;

    wire [6:0]  commit_cols      = commit_data[6:0];
    wire [10:0] commit_lines     = commit_data[17:7];
    wire [7:0]  commit_ofs_min   = commit_data[40:33];
    wire [7:0]  commit_ofs_max   = commit_data[48:41];
    wire [14:0] commit_target_lo = commit_data[63:49];
    wire [14:0] commit_target_hi = commit_data[78:64];

    // The crossing data is stable until the acknowledge, so the check runs
    // over three cycles straight from it.
    always @(posedge clk) begin
        if (rst) begin
            check_q <= 3'd0;
        end else begin
            check_q <= {check_q[1:0], commit_take};
        end
    end

    always @(posedge clk) begin
        rows_q       <= {1'b0, commit_lines[10:4]} + {7'd0, (commit_lines[3:0] != 4'd0)};
        cols_check_q <= commit_cols;
        range_ok_q   <= (commit_cols >= 7'd4) && (commit_cols <= 7'd64) && (commit_lines != 11'd0);
        order_ok_q   <= ($signed(commit_ofs_min) <= $signed(commit_ofs_max)) &&
                        (commit_target_lo <= commit_target_hi);
        blocks_q     <= cols_check_q * rows_q;
    end

    always @(posedge clk) begin
        if (rst) begin
            settings_q       <= 87'd0;
            settings_valid_q <= 1'b0;
        end else if (check_q[2]) begin
            settings_q       <= commit_data;
            settings_valid_q <= range_ok_q && order_ok_q && (blocks_q <= 15'd2048);
        end
    end

    assign settings       = settings_q;
    assign settings_valid = settings_valid_q;

    paq_handshake_sink u_commit_sink (
        .clk       (clk),
        .rst       (rst),
        .req_async (commit_req),
        .finish    (check_q[2]),
        .take      (commit_take),
        .ack       (commit_ack)
    );

    // ------------------------------------------------------------------------
    // Status read
    // ------------------------------------------------------------------------
    wire      status_take;
    reg [8:0] status_data_q;

    always @(posedge clk) begin
        if (status_take) begin
            status_data_q <= core_status;
        end
    end

    assign status_data = status_data_q;
    assign status_read = status_take;

    paq_handshake_sink u_status_sink (
        .clk       (clk),
        .rst       (rst),
        .req_async (status_req),
        .finish    (1'b1),
        .take      (status_take),
        .ack       (status_ack)
    );

    // ------------------------------------------------------------------------
    // Summary read
    // ------------------------------------------------------------------------
    wire       summary_take;
    reg [63:0] summary_data_q;

    assign sum_rd_index = summary_index;

    always @(posedge clk) begin
        if (summary_take) begin
            summary_data_q <= sum_rd_data;
        end
    end

    assign summary_data = summary_data_q;

    paq_handshake_sink u_summary_sink (
        .clk       (clk),
        .rst       (rst),
        .req_async (summary_req),
        .finish    (1'b1),
        .take      (summary_take),
        .ack       (summary_ack)
    );

    // ------------------------------------------------------------------------
    // Frame done events
    // ------------------------------------------------------------------------
    reg  [4:0] done_pending_q;
    reg  [3:0] done_last_q;
    reg  [3:0] done_number_q;
    reg        done_start_q;
    wire       done_idle;
    wire       done_sent;
    wire       done_launch = (done_pending_q != 5'd0) && done_idle && !done_start_q && !host_in_reset;

    // An event counts as pending until its handshake completes. Events that
    // arrive while the host is in reset are dropped with its interrupt.
    always @(posedge clk) begin
        if (rst || host_in_reset) begin
            done_pending_q <= 5'd0;
        end else if (frame_done && !done_sent) begin
            if (done_pending_q != 5'd31) begin
                done_pending_q <= done_pending_q + 5'd1;
            end
        end else if (!frame_done && done_sent) begin
            done_pending_q <= done_pending_q - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done_last_q <= 4'd0;
        end else if (frame_done) begin
            done_last_q <= frame_done_number;
        end
    end

    always @(posedge clk) begin
        if (done_launch) begin
            done_number_q <= done_last_q;
        end
    end

    assign done_number = done_number_q;

    always @(posedge clk) begin
        if (rst) begin
            done_start_q <= 1'b0;
        end else begin
            done_start_q <= done_launch;
        end
    end

    paq_handshake_source u_done_source (
        .clk       (clk),
        .rst       (rst),
        .start     (done_start_q),
        .abort     (host_in_reset),
        .ack_async (done_ack),
        .req       (done_req),
        .idle      (done_idle),
        .done      (done_sent)
    );

endmodule
