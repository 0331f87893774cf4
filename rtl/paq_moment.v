// ----------------------------------------------------------------------------
// paq_moment.v : block moments and column accumulators
// ----------------------------------------------------------------------------

module paq_moment #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               test_enable,
    input  wire               pix_valid,
    input  wire [8*LANES-1:0] pix_src,
    input  wire [8*LANES-1:0] pix_rec0,
    input  wire [8*LANES-1:0] pix_rec1,
    input  wire               pix_seg_last,
    input  wire [5:0]         pix_col,
    input  wire               pix_row_first,
    input  wire               pix_row_last,
    input  wire [4:0]         pix_height,
    input  wire [10:0]        pix_block,
    output reg                blk_valid,
    output wire [167:0]       blk_sums,
    output reg  [4:0]         blk_height,
    output reg  [10:0]        blk_index
);

    localparam GROUPS = LANES / 4;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  input_valid;
    reg  term_valid;
    reg  group_valid;
    reg  segment_done;
    reg  read_valid;
    reg  fetch_valid;
    reg  update_write;

    wire moment_clk;

    // Reset is part of the enable so that the valid bits clear while gated.
    wire moment_active = rst | pix_valid | input_valid | term_valid | group_valid |
                         segment_done | read_valid | fetch_valid | update_write | blk_valid;

    paq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (moment_active),
        .test_enable (test_enable),
        .gated_clk   (moment_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 1: input register
    // ------------------------------------------------------------------------

    reg [8*LANES-1:0] input_src;
    reg [8*LANES-1:0] input_rec0;
    reg [8*LANES-1:0] input_rec1;
    reg               input_seg_last;
    reg [5:0]         input_col;
    reg               input_row_first;
    reg               input_row_last;
    reg [4:0]         input_height;
    reg [10:0]        input_block;

    always @(posedge moment_clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= pix_valid;
        end
    end

    always @(posedge moment_clk) begin
        input_src       <= pix_src;
        input_rec0      <= pix_rec0;
        input_rec1      <= pix_rec1;
        input_seg_last  <= pix_seg_last;
        input_col       <= pix_col;
        input_row_first <= pix_row_first;
        input_row_last  <= pix_row_last;
        input_height    <= pix_height;
        input_block     <= pix_block;
    end

    // ------------------------------------------------------------------------
    // Stage 2: lane products
    // ------------------------------------------------------------------------

    wire [24*LANES-1:0] lane_linear;
    wire [80*LANES-1:0] lane_square;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_gen
            paq_moment_lane u_lane (
                .clk    (moment_clk),
                .src    (input_src[8*lane +: 8]),
                .rec0   (input_rec0[8*lane +: 8]),
                .rec1   (input_rec1[8*lane +: 8]),
                .linear (lane_linear[24*lane +: 24]),
                .square (lane_square[80*lane +: 80])
            );
        end
    endgenerate

    reg        term_seg_last;
    reg [5:0]  term_col;
    reg        term_row_first;
    reg        term_row_last;
    reg [4:0]  term_height;
    reg [10:0] term_block;

    always @(posedge moment_clk) begin
        if (rst) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= input_valid;
        end
    end

    always @(posedge moment_clk) begin
        term_seg_last  <= input_seg_last;
        term_col       <= input_col;
        term_row_first <= input_row_first;
        term_row_last  <= input_row_last;
        term_height    <= input_height;
        term_block     <= input_block;
    end

    // ------------------------------------------------------------------------
    // Stage 3: four-lane group sums
    // ------------------------------------------------------------------------

    wire [30*GROUPS-1:0] group_linear_sum;
    wire [90*GROUPS-1:0] group_square_sum;

    genvar group;
    genvar field;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_gen
            for (field = 0; field < 3; field = field + 1) begin : linear_gen
                assign group_linear_sum[30*group + 10*field +: 10] =
                    {2'd0, lane_linear[24*(4*group+0) + 8*field +: 8]} +
                    {2'd0, lane_linear[24*(4*group+1) + 8*field +: 8]} +
                    {2'd0, lane_linear[24*(4*group+2) + 8*field +: 8]} +
                    {2'd0, lane_linear[24*(4*group+3) + 8*field +: 8]};
            end
            for (field = 0; field < 5; field = field + 1) begin : square_gen
                assign group_square_sum[90*group + 18*field +: 18] =
                    {2'd0, lane_square[80*(4*group+0) + 16*field +: 16]} +
                    {2'd0, lane_square[80*(4*group+1) + 16*field +: 16]} +
                    {2'd0, lane_square[80*(4*group+2) + 16*field +: 16]} +
                    {2'd0, lane_square[80*(4*group+3) + 16*field +: 16]};
            end
        end
    endgenerate

    reg [30*GROUPS-1:0] group_linear;
    reg [90*GROUPS-1:0] group_square;
    reg                 group_seg_last;
    reg [5:0]           group_col;
    reg                 group_row_first;
    reg                 group_row_last;
    reg [4:0]           group_height;
    reg [10:0]          group_block;

    always @(posedge moment_clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= term_valid;
        end
    end

    always @(posedge moment_clk) begin
        group_linear    <= group_linear_sum;
        group_square    <= group_square_sum;
        group_seg_last  <= term_seg_last;
        group_col       <= term_col;
        group_row_first <= term_row_first;
        group_row_last  <= term_row_last;
        group_height    <= term_height;
        group_block     <= term_block;
    end

    // ------------------------------------------------------------------------
    // Stage 4: segment pre-accumulator
    // ------------------------------------------------------------------------

    reg  [35:0] segment_linear;
    reg  [99:0] segment_square;
    reg         segment_open;
    reg  [5:0]  segment_col;
    reg         segment_row_first;
    reg         segment_row_last;
    reg  [4:0]  segment_height;
    reg  [10:0] segment_block;

    wire [35:0] segment_linear_next;
    wire [99:0] segment_square_next;

    // The open flag selects after the add, so its wide fan-out runs beside
    // the carry chain instead of ahead of it.
    generate
        for (field = 0; field < 3; field = field + 1) begin : segment_linear_gen
            wire [11:0] fresh;
            if (GROUPS == 2) begin : pair
                assign fresh = {2'd0, group_linear[10*field +: 10]} +
                               {2'd0, group_linear[30 + 10*field +: 10]};
            end else begin : single
                assign fresh = {2'd0, group_linear[10*field +: 10]};
            end
            wire [11:0] added = segment_linear[12*field +: 12] + fresh;
            assign segment_linear_next[12*field +: 12] = segment_open ? added : fresh;
        end
        for (field = 0; field < 5; field = field + 1) begin : segment_square_gen
            wire [19:0] fresh;
            if (GROUPS == 2) begin : pair
                assign fresh = {2'd0, group_square[18*field +: 18]} +
                               {2'd0, group_square[90 + 18*field +: 18]};
            end else begin : single
                assign fresh = {2'd0, group_square[18*field +: 18]};
            end
            wire [19:0] added = segment_square[20*field +: 20] + fresh;
            assign segment_square_next[20*field +: 20] = segment_open ? added : fresh;
        end
    endgenerate

    // A group that is not the last of its segment leaves the segment open, so
    // the ingest must always deliver whole segments.
    always @(posedge moment_clk) begin
        if (rst) begin
            segment_open <= 1'b0;
            segment_done <= 1'b0;
        end else begin
            segment_done <= group_valid & group_seg_last;
            if (group_valid) begin
                segment_open <= ~group_seg_last;
            end
        end
    end

    always @(posedge moment_clk) begin
        if (group_valid) begin
            segment_linear <= segment_linear_next;
            segment_square <= segment_square_next;
        end
    end

    always @(posedge moment_clk) begin
        segment_col       <= group_col;
        segment_row_first <= group_row_first;
        segment_row_last  <= group_row_last;
        segment_height    <= group_height;
        segment_block     <= group_block;
    end

    // ------------------------------------------------------------------------
    // Stage 5: accumulator read
    // ------------------------------------------------------------------------

    wire        read_enable = segment_done & ~segment_row_first;
    wire [255:0] read_entry;
    wire [167:0] read_sum;

    reg  [35:0] read_linear;
    reg  [99:0] read_square;
    reg  [5:0]  read_col;
    reg         read_row_first;
    reg         read_row_last;
    reg  [4:0]  read_height;
    reg  [10:0] read_block;

    always @(posedge moment_clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= segment_done;
        end
    end

    always @(posedge moment_clk) begin
        read_linear    <= segment_linear;
        read_square    <= segment_square;
        read_col       <= segment_col;
        read_row_first <= segment_row_first;
        read_row_last  <= segment_row_last;
        read_height    <= segment_height;
        read_block     <= segment_block;
    end

    // ------------------------------------------------------------------------
    // Stage 6: read data register
    // ------------------------------------------------------------------------

    // The macro output settles late in the cycle, so it is registered before
    // the add.
    reg  [167:0] fetch_entry;
    reg  [35:0]  fetch_linear;
    reg  [99:0]  fetch_square;
    reg  [5:0]   fetch_col;
    reg          fetch_row_first;
    reg          fetch_row_last;
    reg  [4:0]   fetch_height;
    reg  [10:0]  fetch_block;

    always @(posedge moment_clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_valid;
        end
    end

    always @(posedge moment_clk) begin
        fetch_entry     <= read_sum;
        fetch_linear    <= read_linear;
        fetch_square    <= read_square;
        fetch_col       <= read_col;
        fetch_row_first <= read_row_first;
        fetch_row_last  <= read_row_last;
        fetch_height    <= read_height;
        fetch_block     <= read_block;
    end

    // ------------------------------------------------------------------------
    // Stage 7: column update and block emission
    // ------------------------------------------------------------------------

    wire [167:0] update_sum_next;

    generate
        for (field = 0; field < 3; field = field + 1) begin : update_linear_gen
            wire [15:0] fresh = {4'd0, fetch_linear[12*field +: 12]};
            wire [15:0] added = fetch_entry[16*field +: 16] + fresh;
            assign update_sum_next[16*field +: 16] = fetch_row_first ? fresh : added;
        end
        for (field = 0; field < 5; field = field + 1) begin : update_square_gen
            wire [23:0] fresh = {4'd0, fetch_square[20*field +: 20]};
            wire [23:0] added = fetch_entry[48 + 24*field +: 24] + fresh;
            assign update_sum_next[48 + 24*field +: 24] = fetch_row_first ? fresh : added;
        end
    endgenerate

    reg [167:0] update_sum;
    reg [5:0]   update_col;

    always @(posedge moment_clk) begin
        if (rst) begin
            update_write <= 1'b0;
            blk_valid    <= 1'b0;
        end else begin
            update_write <= fetch_valid & ~fetch_row_last;
            blk_valid    <= fetch_valid & fetch_row_last;
        end
    end

    always @(posedge moment_clk) begin
        update_sum <= update_sum_next;
        update_col <= fetch_col;
        blk_height <= fetch_height;
        blk_index  <= fetch_block;
    end

    assign blk_sums = update_sum;

    // ------------------------------------------------------------------------
    // Column accumulators
    // ------------------------------------------------------------------------

    // Each macro holds one first-order sum with its square, and the last one
    // the two cross products, so the read and write buses spread evenly.
    wire [255:0] write_entry = {
        16'd0, update_sum[167:144], update_sum[143:120],
        24'd0, update_sum[119:96],  update_sum[47:32],
        24'd0, update_sum[95:72],   update_sum[31:16],
        24'd0, update_sum[71:48],   update_sum[15:0]
    };

    assign read_sum = {
        read_entry[239:216], read_entry[215:192],
        read_entry[167:144], read_entry[103:80], read_entry[39:16],
        read_entry[143:128], read_entry[79:64],  read_entry[15:0]
    };

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : acc_gen
            paq_accum_ram u_accum (
                .clk           (moment_clk),
                .read_enable   (read_enable),
                .read_address  (segment_col),
                .read_data     (read_entry[64*k +: 64]),
                .write_enable  (update_write),
                .write_address (update_col),
                .write_data    (write_entry[64*k +: 64])
            );
        end
    endgenerate

endmodule
