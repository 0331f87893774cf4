// ----------------------------------------------------------------------------
// paq_host.v : AHB-Lite slave and host register file
// ----------------------------------------------------------------------------
module paq_host (
    input         hclk,
    input         hresetn,
    input         test_enable,

    input         hsel,
    input  [11:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    input         hready,
    output [31:0] hrdata,
    output        hreadyout,
    output        hresp,
    output        irq,

    output        commit_req,
    output [86:0] commit_data,
    input         commit_ack,

    output        status_req,
    input         status_ack,
    input  [8:0]  status_data,

    output        summary_req,
    output [3:0]  summary_index,
    input         summary_ack,
    input  [63:0] summary_data,

    input         done_req,
    output        done_ack,
    input  [3:0]  done_number,

    output        host_reset_state,
    input         core_reset_state
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [9:0] WORD_ID          = 10'h000;
    localparam [9:0] WORD_CTRL        = 10'h001;
    localparam [9:0] WORD_COMMIT      = 10'h002;
    localparam [9:0] WORD_HOST_STATUS = 10'h003;
    localparam [9:0] WORD_IRQ         = 10'h004;
    localparam [9:0] WORD_CORE_STATUS = 10'h005;
    localparam [9:0] WORD_GEOM        = 10'h008;
    localparam [9:0] WORD_THRESH      = 10'h009;
    localparam [9:0] WORD_CLAMP       = 10'h00A;
    localparam [9:0] WORD_TARGET      = 10'h00B;
    localparam [9:0] WORD_MASK        = 10'h00C;

    localparam [31:0] ID_VALUE        = 32'h5041_5101;

    wire host_rst = !hresetn;

    // ------------------------------------------------------------------------
    // Reset state crossing
    // ------------------------------------------------------------------------
    reg  host_reset_state_q;
    wire core_in_reset;

    always @(posedge hclk) begin
        host_reset_state_q <= host_rst;
    end

    assign host_reset_state = host_reset_state_q;

    // Left without reset so that the core's state is seen in the first
    // cycle after HRESETn is released.
    paq_sync u_core_reset_sync (
        .clk      (hclk),
        .rst      (1'b0),
        .async_in (core_reset_state),
        .sync_out (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------
    wire [9:0] word = haddr[11:2];

    wire access      = hsel && htrans[1] && hready;
    wire word_size   = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    wire is_summary  = (haddr[11:7] == 5'b00010);
    wire is_sum_lo   = is_summary && !haddr[2];
    wire is_settings = (word == WORD_GEOM)   || (word == WORD_THRESH) ||
                       (word == WORD_CLAMP)  || (word == WORD_TARGET) ||
                       (word == WORD_MASK);
    wire is_known    = (word == WORD_ID)          || (word == WORD_CTRL)        ||
                       (word == WORD_COMMIT)      || (word == WORD_HOST_STATUS) ||
                       (word == WORD_IRQ)         || (word == WORD_CORE_STATUS) ||
                       is_settings                || is_summary;

    wire crossing_read = !hwrite && ((word == WORD_CORE_STATUS) || is_sum_lo);

    wire accept_error  = access && (!word_size || !is_known || (crossing_read && core_in_reset));
    wire accept_normal = access && !accept_error;
    wire accept_status = accept_normal && crossing_read && !is_summary;
    wire accept_sum    = accept_normal && crossing_read && is_summary;

    // ------------------------------------------------------------------------
    // Data phase state
    // ------------------------------------------------------------------------
    reg [9:0] data_word_q;
    reg       write_q;
    reg       write_settings_q;
    reg       wait_q;
    reg       wait_summary_q;
    reg       error_first_q;
    reg       error_second_q;

    wire status_done;
    wire summary_done;
    wire read_abort   = wait_q && core_in_reset;
    wire read_done    = wait_q && !core_in_reset &&
                        (wait_summary_q ? summary_done : status_done);

    always @(posedge hclk) begin
        if (accept_normal || accept_error) begin
            data_word_q <= word;
        end
    end

    always @(posedge hclk) begin
        if (host_rst) begin
            write_q          <= 1'b0;
            write_settings_q <= 1'b0;
            wait_q           <= 1'b0;
            wait_summary_q   <= 1'b0;
            error_first_q    <= 1'b0;
            error_second_q   <= 1'b0;
        end else begin
            write_q          <= accept_normal && hwrite;
            write_settings_q <= accept_normal && hwrite && is_settings;
            error_second_q   <= error_first_q;

            if (accept_status || accept_sum) begin
                wait_q         <= 1'b1;
                wait_summary_q <= accept_sum;
            end else if (read_done || read_abort) begin
                wait_q         <= 1'b0;
            end

            error_first_q <= accept_error || read_abort;
        end
    end

    assign hreadyout = !wait_q && !error_first_q;
    assign hresp     = error_first_q || error_second_q;

    // ------------------------------------------------------------------------
    // Staged settings behind a clock gate
    // ------------------------------------------------------------------------
    wire settings_clk;

    paq_clock_gate u_settings_gate (
        .clk         (hclk),
        .enable      (write_settings_q || host_rst),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    reg  [6:0]  cols_q;
    reg  [10:0] lines_q;
    reg  [14:0] thresh_q;
    reg  [7:0]  ofs_min_q;
    reg  [7:0]  ofs_max_q;
    reg  [14:0] target_lo_q;
    reg  [14:0] target_hi_q;
    reg  [7:0]  mask_strength_q;

    always @(posedge settings_clk) begin
        if (host_rst) begin
            cols_q          <= 7'd60;
            lines_q         <= 11'd540;
            thresh_q        <= 15'h0010;
            ofs_min_q       <= 8'hFA;
            ofs_max_q       <= 8'h06;
            target_lo_q     <= 15'h2000;
            target_hi_q     <= 15'h4000;
            mask_strength_q <= 8'h00;
        end else if (write_settings_q) begin
            case (data_word_q)
                WORD_GEOM: begin
                    cols_q  <= hwdata[6:0];
                    lines_q <= hwdata[26:16];
                end
                WORD_THRESH: begin
                    thresh_q <= hwdata[14:0];
                end
                WORD_CLAMP: begin
                    ofs_min_q <= hwdata[7:0];
                    ofs_max_q <= hwdata[15:8];
                end
                WORD_TARGET: begin
                    target_lo_q <= hwdata[14:0];
                    target_hi_q <= hwdata[30:16];
                end
                default: begin
                    mask_strength_q <= hwdata[7:0];
                end
            endcase
        end
    end

    wire [86:0] staged = {mask_strength_q, target_hi_q, target_lo_q, ofs_max_q,
                          ofs_min_q, thresh_q, lines_q, cols_q};

    // ------------------------------------------------------------------------
    // Control and interrupt
    // ------------------------------------------------------------------------
    reg       irq_enable_q;
    reg       irq_pending_q;
    reg [3:0] irq_number_q;
    wire      done_take;

    always @(posedge hclk) begin
        if (host_rst) begin
            irq_enable_q <= 1'b0;
        end else if (write_q && (data_word_q == WORD_CTRL)) begin
            irq_enable_q <= hwdata[0];
        end
    end

    always @(posedge hclk) begin
        if (host_rst) begin
            irq_pending_q <= 1'b0;
            irq_number_q  <= 4'd0;
        end else if (done_take) begin
            irq_pending_q <= 1'b1;
            irq_number_q  <= done_number;
        end else if (write_q && (data_word_q == WORD_IRQ) && hwdata[0]) begin
            irq_pending_q <= 1'b0;
        end
    end

    assign irq = irq_pending_q && irq_enable_q;

    paq_handshake_sink u_done_sink (
        .clk       (hclk),
        .rst       (host_rst),
        .req_async (done_req),
        .finish    (1'b1),
        .take      (done_take),
        .ack       (done_ack)
    );

    // ------------------------------------------------------------------------
    // Settings commit
    // ------------------------------------------------------------------------
    reg        commit_pending_q;
    reg        commit_load_q;
    reg        commit_in_flight_q;
    reg [86:0] commit_data_q;
    wire       commit_idle;
    wire       commit_done;
    wire       commit_request = write_q && (data_word_q == WORD_COMMIT) && hwdata[0];
    wire       commit_launch  = commit_pending_q && !commit_in_flight_q && commit_idle && !core_in_reset;

    always @(posedge hclk) begin
        if (host_rst) begin
            commit_pending_q   <= 1'b0;
            commit_load_q      <= 1'b0;
            commit_in_flight_q <= 1'b0;
        end else begin
            commit_load_q <= commit_launch;

            if (commit_request) begin
                commit_pending_q <= 1'b1;
            end else if (commit_launch) begin
                commit_pending_q <= 1'b0;
            end

            if (commit_launch) begin
                commit_in_flight_q <= 1'b1;
            end else if (commit_done) begin
                commit_in_flight_q <= 1'b0;
            end
        end
    end

    // Crossing data, loaded one cycle ahead of the request
    always @(posedge hclk) begin
        if (commit_launch) begin
            commit_data_q <= staged;
        end
    end

    assign commit_data = commit_data_q;

    paq_handshake_source u_commit_source (
        .clk       (hclk),
        .rst       (host_rst),
        .start     (commit_load_q),
        .abort     (1'b0),
        .ack_async (commit_ack),
        .req       (commit_req),
        .idle      (commit_idle),
        .done      (commit_done)
    );

    // ------------------------------------------------------------------------
    // Status and summary reads
    // ------------------------------------------------------------------------
    reg        status_start_q;
    reg        summary_start_q;
    reg [3:0]  summary_index_q;
    reg [8:0]  status_capture_q;
    reg [63:0] summary_capture_q;
    wire       status_idle;
    wire       summary_idle;

    always @(posedge hclk) begin
        if (host_rst) begin
            status_start_q  <= 1'b0;
            summary_start_q <= 1'b0;
        end else begin
            if (accept_status) begin
                status_start_q <= 1'b1;
            end else if (status_idle || read_abort) begin
                status_start_q <= 1'b0;
            end

            if (accept_sum) begin
                summary_start_q <= 1'b1;
            end else if (summary_idle || read_abort) begin
                summary_start_q <= 1'b0;
            end
        end
    end

    always @(posedge hclk) begin
        if (accept_sum) begin
            summary_index_q <= haddr[6:3];
        end
    end

    assign summary_index = summary_index_q;

    paq_handshake_source u_status_source (
        .clk       (hclk),
        .rst       (host_rst),
        .start     (status_start_q && !read_abort),
        .abort     (read_abort),
        .ack_async (status_ack),
        .req       (status_req),
        .idle      (status_idle),
        .done      (status_done)
    );

    paq_handshake_source u_summary_source (
        .clk       (hclk),
        .rst       (host_rst),
        .start     (summary_start_q && !read_abort),
        .abort     (read_abort),
        .ack_async (summary_ack),
        .req       (summary_req),
        .idle      (summary_idle),
        .done      (summary_done)
    );

    always @(posedge hclk) begin
        if (host_rst) begin
            status_capture_q  <= 9'd0;
            summary_capture_q <= 64'd0;
        end else if (read_done) begin
            if (wait_summary_q) begin
                summary_capture_q <= summary_data;
            end else begin
                status_capture_q <= status_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    wire commit_busy = commit_in_flight_q || commit_pending_q;
    wire commit_held = commit_in_flight_q && commit_pending_q;

    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        case (data_word_q)
            WORD_ID:          read_data = ID_VALUE;
            WORD_CTRL:        read_data = {31'd0, irq_enable_q};
            WORD_COMMIT:      read_data = {30'd0, commit_held, commit_busy};
            WORD_HOST_STATUS: read_data = {30'd0, irq_pending_q, core_in_reset};
            WORD_IRQ:         read_data = {24'd0, irq_number_q, 3'd0, irq_pending_q};
            WORD_CORE_STATUS: read_data = {23'd0, status_capture_q};
            WORD_GEOM:        read_data = {5'd0, lines_q, 9'd0, cols_q};
            WORD_THRESH:      read_data = {17'd0, thresh_q};
            WORD_CLAMP:       read_data = {16'd0, ofs_max_q, ofs_min_q};
            WORD_TARGET:      read_data = {1'b0, target_hi_q, 1'b0, target_lo_q};
            WORD_MASK:        read_data = {24'd0, mask_strength_q};
            default: begin
                if (data_word_q[9:5] == 5'b00010) begin
                    read_data = data_word_q[0] ? summary_capture_q[63:32] : summary_capture_q[31:0];
                end
            end
        endcase
    end

    assign hrdata = read_data;

endmodule
