// ----------------------------------------------------------------------------
// paq_solver_lane.v : one solver lane, offset prediction
// ----------------------------------------------------------------------------

module paq_solver_lane (
    input  wire               clk,
    input  wire [63:0]        rd_data,
    input  wire               block_valid,
    input  wire [14:0]        target,
    input  wire signed [8:0]  base,
    input  wire signed [7:0]  ofs_min,
    input  wire signed [7:0]  ofs_max,
    output reg  signed [7:0]  offset
);

    // ------------------------------------------------------------------------
    // Target fan-out register
    // ------------------------------------------------------------------------

    reg        [14:0] lane_target;

    always @(posedge clk) begin
        lane_target <= target;
    end

    // ------------------------------------------------------------------------
    // Stage 1: record
    // ------------------------------------------------------------------------

    reg signed [15:0] quality_1;
    reg        [23:0] slope_1;
    reg        [12:0] bias_1;
    reg               insensitive_1;
    reg               valid_1;

    always @(posedge clk) begin
        quality_1     <= rd_data[15:0];
        slope_1       <= rd_data[39:16];
        bias_1        <= rd_data[52:40];
        insensitive_1 <= rd_data[53];
        valid_1       <= block_valid;
    end

    // ------------------------------------------------------------------------
    // Stage 2: target difference
    // ------------------------------------------------------------------------

    reg signed [16:0] diff_2;
    reg        [23:0] slope_2;
    reg               insensitive_2;
    reg               valid_2;

    always @(posedge clk) begin
        diff_2        <= {quality_1[15], quality_1} + {4'd0, bias_1} - {2'd0, lane_target};
        slope_2       <= slope_1;
        insensitive_2 <= insensitive_1;
        valid_2       <= valid_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: partial products by slope halves
    // ------------------------------------------------------------------------

    wire signed [12:0] slope_low  = {1'b0, slope_2[11:0]};
    wire signed [12:0] slope_high = {1'b0, slope_2[23:12]};

    reg  signed [29:0] product_low_3;
    reg  signed [29:0] product_high_3;
    reg                insensitive_3;
    reg                valid_3;

    always @(posedge clk) begin
        product_low_3  <= slope_low * diff_2;
        product_high_3 <= slope_high * diff_2;
        insensitive_3  <= insensitive_2;
        valid_3        <= valid_2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: product sum, base and rounding
    // ------------------------------------------------------------------------

    // The base is a whole number of QP steps, so it passes the rounding
    // unchanged and joins at the clamp, as limits shifted by the base.
    wire signed [41:0] high_term = {product_high_3, 12'd0};
    wire signed [41:0] low_term  = {{12{product_low_3[29]}}, product_low_3};

    // The 42-bit sum is split at bit 24, and the carry out of the low half is
    // added in stage 5, so neither stage holds a full-width carry chain.
    wire [25:0] sum_low  = {2'd0, high_term[23:0]} + {2'd0, low_term[23:0]} + 26'h0008000;
    wire [17:0] sum_high = high_term[41:24] + low_term[41:24];

    reg  [17:0] high_4;
    reg  [1:0]  carry_4;
    reg  [7:0]  low_4;
    reg         insensitive_4;
    reg         valid_4;

    always @(posedge clk) begin
        high_4        <= sum_high;
        carry_4       <= sum_low[25:24];
        low_4         <= sum_low[23:16];
        insensitive_4 <= insensitive_3;
        valid_4       <= valid_3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: carry, clamp, base
    // ------------------------------------------------------------------------

    reg signed [9:0] limit_high;
    reg signed [9:0] limit_low;

    always @(posedge clk) begin
        limit_high <= {{2{ofs_max[7]}}, ofs_max} - {base[8], base};
        limit_low  <= {{2{ofs_min[7]}}, ofs_min} - {base[8], base};
    end

    wire [17:0]        high_5  = high_4 + {16'd0, carry_4};
    wire signed [25:0] value_5 = {high_5, low_4};

    wire signed [25:0] high_wide = {{16{limit_high[9]}}, limit_high};
    wire signed [25:0] low_wide  = {{16{limit_low[9]}}, limit_low};
    wire               above     = value_5 > high_wide;
    wire               below     = value_5 < low_wide;

    always @(posedge clk) begin
        if (!valid_4)
            offset <= 8'sd0;
        else if (insensitive_4 || above)
            offset <= ofs_max;
        else if (below)
            offset <= ofs_min;
        else
            offset <= value_5[7:0] + base[7:0];
    end

endmodule
