// ----------------------------------------------------------------------------
// paq_similarity.v : block SSIM, masking bias, slope and record
// ----------------------------------------------------------------------------

module paq_similarity (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         blk_valid,
    input  wire [167:0] blk_sums,
    input  wire [4:0]   blk_height,
    input  wire [10:0]  blk_index,
    input  wire [143:0] ctx,
    output reg          rec_valid,
    output reg  [2:0]   rec_bank,
    output reg  [7:0]   rec_addr,
    output reg  [63:0]  rec_data,
    output reg          rec_last
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  [5:0] blocks_in_flight;
    wire       similarity_clk;

    // Reset is part of the enable so that the valid bits clear while gated.
    wire similarity_active = rst | blk_valid | (blocks_in_flight != 6'd0);

    paq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (similarity_active),
        .test_enable (test_enable),
        .gated_clk   (similarity_clk)
    );

    always @(posedge similarity_clk) begin
        if (rst) begin
            blocks_in_flight <= 6'd0;
        end else if (blk_valid & ~rec_valid) begin
            blocks_in_flight <= blocks_in_flight + 6'd1;
        end else if (~blk_valid & rec_valid) begin
            blocks_in_flight <= blocks_in_flight - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Frame fields
    // ------------------------------------------------------------------------

    // Taken from the ingest context with block 0, which leaves the moment
    // unit after the previous frame has drained from this pipeline.
    reg [7:0]  frame_qp_step;
    reg [14:0] frame_threshold;
    reg [7:0]  frame_mask_strength;
    reg [11:0] frame_blocks;

    always @(posedge similarity_clk) begin
        if (blk_valid && blk_index == 11'd0) begin
            frame_qp_step       <= ctx[110:103] - ctx[102:95];
            frame_threshold     <= ctx[32:18];
            frame_mask_strength <= ctx[86:79];
            frame_blocks        <= ctx[126:115];
        end
    end

    // ------------------------------------------------------------------------
    // Block capture
    // ------------------------------------------------------------------------

    reg         held_valid;
    reg [167:0] held_sums;
    reg [4:0]   held_height;
    reg [10:0]  held_index;

    always @(posedge similarity_clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= blk_valid;
        end
    end

    always @(posedge similarity_clk) begin
        if (blk_valid) begin
            held_sums   <= blk_sums;
            held_height <= blk_height;
            held_index  <= blk_index;
        end
    end

    wire [15:0] held_ss  = held_sums[15:0];
    wire [15:0] held_sa  = held_sums[31:16];
    wire [15:0] held_sb  = held_sums[47:32];
    wire [23:0] held_sss = held_sums[71:48];
    wire [23:0] held_saa = held_sums[95:72];
    wire [23:0] held_sbb = held_sums[119:96];
    wire [23:0] held_ssa = held_sums[143:120];
    wire [23:0] held_ssb = held_sums[167:144];

    // ------------------------------------------------------------------------
    // Trial passes
    // ------------------------------------------------------------------------

    // Trial a is issued in the cycle after capture and trial b in the next,
    // so one datapath serves both at the initiation interval of two.
    reg        issue_b;
    reg        pass_valid;
    reg        pass_trial;
    reg [15:0] pass_ss;
    reg [15:0] pass_st;
    reg [23:0] pass_sss;
    reg [23:0] pass_stt;
    reg [23:0] pass_sst;
    reg [4:0]  pass_height;
    reg [10:0] pass_index;
    reg        pass_last;
    reg        pass_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            issue_b    <= 1'b0;
            pass_valid <= 1'b0;
        end else begin
            issue_b    <= held_valid;
            pass_valid <= held_valid | issue_b;
        end
    end

    always @(posedge similarity_clk) begin
        pass_trial   <= issue_b;
        pass_ss      <= held_ss;
        pass_st      <= issue_b ? held_sb : held_sa;
        pass_sss     <= held_sss;
        pass_stt     <= issue_b ? held_sbb : held_saa;
        pass_sst     <= issue_b ? held_ssb : held_ssa;
        pass_height  <= held_height;
        pass_index   <= held_index;
        pass_last    <= {1'b0, held_index} == frame_blocks - 12'd1;
        pass_partial <= held_height != 5'd16;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // The 16x16 products are split into 8x8 parts, summed in the next stage.
    reg        part_valid;
    reg        part_trial;
    reg [15:0] part_ss_ll;
    reg [15:0] part_ss_lh;
    reg [15:0] part_ss_hh;
    reg [15:0] part_st_ll;
    reg [16:0] part_st_mid;

    wire [16:0] cross_lh = {9'd0, pass_ss[7:0]} * {9'd0, pass_st[15:8]};
    wire [16:0] cross_hl = {9'd0, pass_ss[15:8]} * {9'd0, pass_st[7:0]};

    reg [15:0] part_st_hh;
    reg [15:0] part_tt_ll;
    reg [15:0] part_tt_lh;
    reg [15:0] part_tt_hh;
    reg [16:0] part_nss_lo;
    reg [15:0] part_nss_hi;
    reg [16:0] part_ntt_lo;
    reg [15:0] part_ntt_hi;
    reg [16:0] part_nst_lo;
    reg [15:0] part_nst_hi;
    reg [8:0]  part_height_squared;
    reg [10:0] part_index;
    reg        part_last;
    reg        part_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= pass_valid;
        end
    end

    always @(posedge similarity_clk) begin
        part_trial          <= pass_trial;
        part_ss_ll          <= pass_ss[7:0] * pass_ss[7:0];
        part_ss_lh          <= pass_ss[7:0] * pass_ss[15:8];
        part_ss_hh          <= pass_ss[15:8] * pass_ss[15:8];
        part_st_ll          <= pass_ss[7:0] * pass_st[7:0];
        part_st_mid         <= cross_lh + cross_hl;
        part_st_hh          <= pass_ss[15:8] * pass_st[15:8];
        part_tt_ll          <= pass_st[7:0] * pass_st[7:0];
        part_tt_lh          <= pass_st[7:0] * pass_st[15:8];
        part_tt_hh          <= pass_st[15:8] * pass_st[15:8];
        part_nss_lo         <= pass_height * pass_sss[11:0];
        part_nss_hi         <= pass_height * pass_sss[23:12];
        part_ntt_lo         <= pass_height * pass_stt[11:0];
        part_ntt_hi         <= pass_height * pass_stt[23:12];
        part_nst_lo         <= pass_height * pass_sst[11:0];
        part_nst_hi         <= pass_height * pass_sst[23:12];
        part_height_squared <= pass_height * pass_height;
        part_index          <= pass_index;
        part_last           <= pass_last;
        part_partial        <= pass_partial;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // N = 16 * h, so N * S is h * S shifted by four, and M = 256 * h^2.
    reg        product_valid;
    reg        product_trial;
    reg [31:0] product_ss;
    reg [31:0] product_st;
    reg [31:0] product_tt;
    reg [31:0] product_nss;
    reg [31:0] product_ntt;
    reg [31:0] product_nst;
    reg [19:0] product_c1;
    reg [22:0] product_c2;
    reg [4:0]  product_msb_m;
    reg [10:0] product_index;
    reg        product_last;
    reg        product_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= part_valid;
        end
    end

    always @(posedge similarity_clk) begin
        product_trial   <= part_trial;
        // The low and high partial products do not overlap, so each product
        // is one concatenation plus the shifted middle term.
        product_ss      <= {part_ss_hh, part_ss_ll} + {7'd0, part_ss_lh, 9'd0};
        product_st      <= {part_st_hh, part_st_ll} + {7'd0, part_st_mid, 8'd0};
        product_tt      <= {part_tt_hh, part_tt_ll} + {7'd0, part_tt_lh, 9'd0};
        product_nss     <= {{11'd0, part_nss_lo} + {part_nss_hi, 12'd0}, 4'd0};
        product_ntt     <= {{11'd0, part_ntt_lo} + {part_ntt_hi, 12'd0}, 4'd0};
        product_nst     <= {{11'd0, part_nst_lo} + {part_nst_hi, 12'd0}, 4'd0};
        product_c1      <= {11'd0, part_height_squared} * 20'd3328;
        product_c2      <= {14'd0, part_height_squared} * 23'd29952;
        product_msb_m   <= 5'd8 + msb9(part_height_squared);
        product_index   <= part_index;
        product_last    <= part_last;
        product_partial <= part_partial;
    end

    // ------------------------------------------------------------------------
    // Centred moments
    // ------------------------------------------------------------------------

    reg        moment_valid;
    reg        moment_trial;
    reg [31:0] moment_vs;
    reg [31:0] moment_vt;
    reg [32:0] moment_cov;
    reg [33:0] moment_lnum;
    reg [32:0] moment_squares;
    reg [19:0] moment_c1;
    reg [22:0] moment_c2;
    reg [4:0]  moment_msb_m;
    reg [10:0] moment_index;
    reg        moment_last;
    reg        moment_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            moment_valid <= 1'b0;
        end else begin
            moment_valid <= product_valid;
        end
    end

    // The four 32-bit differences and sums run register to register at the
    // full clock rate. As plain operators they synthesize to 32-stage ripple
    // chains, and the covariance difference missed setup in the first full
    // pass (run r05), so each is built from carry-select halves.
    wire [31:0] vs_difference;
    wire [31:0] vt_difference;
    wire [31:0] cov_difference;
    wire        cov_borrow;
    wire [31:0] squares_sum;
    wire        squares_carry;
    wire        vs_borrow_unused;
    wire        vt_borrow_unused;

    paq_select_subtract #(.WIDTH(32)) u_vs_subtract (
        .minuend    (product_nss),
        .subtrahend (product_ss),
        .difference (vs_difference),
        .borrow     (vs_borrow_unused)
    );

    paq_select_subtract #(.WIDTH(32)) u_vt_subtract (
        .minuend    (product_ntt),
        .subtrahend (product_tt),
        .difference (vt_difference),
        .borrow     (vt_borrow_unused)
    );

    paq_select_subtract #(.WIDTH(32)) u_cov_subtract (
        .minuend    (product_nst),
        .subtrahend (product_st),
        .difference (cov_difference),
        .borrow     (cov_borrow)
    );

    paq_select_add #(.WIDTH(32)) u_squares_add (
        .augend (product_ss),
        .addend (product_tt),
        .sum    (squares_sum),
        .carry  (squares_carry)
    );

    always @(posedge similarity_clk) begin
        moment_trial   <= product_trial;
        moment_vs      <= vs_difference;
        moment_vt      <= vt_difference;
        moment_cov     <= {cov_borrow, cov_difference};
        moment_lnum    <= {product_st, 2'd0} + {14'd0, product_c1};
        moment_squares <= {squares_carry, squares_sum};
        moment_c1      <= product_c1;
        moment_c2      <= product_c2;
        moment_msb_m   <= product_msb_m;
        moment_index   <= product_index;
        moment_last    <= product_last;
        moment_partial <= product_partial;
    end

    // ------------------------------------------------------------------------
    // Ratio operands
    // ------------------------------------------------------------------------

    wire signed [35:0] contrast_positive = {moment_cov[32], moment_cov, 2'd0} + {13'd0, moment_c2};
    wire signed [35:0] contrast_negative = -{moment_cov[32], moment_cov, 2'd0} - {13'd0, moment_c2};
    wire        [4:0]  msb_v             = msb32(moment_vs);

    // The contrast denominator, ((vs + vt) << 1) + c2 modulo 2^32, was one
    // ripple carry of 25 majority stages and missed setup by 20.6 ps in run
    // r11's sign-off. Its three operands are first reduced to two by a carry-
    // save stage, and the carry-select adder then halves the carry chain.
    wire [31:0] cden_a     = {moment_vs[30:0], 1'b0};
    wire [31:0] cden_b     = {moment_vt[30:0], 1'b0};
    wire [31:0] cden_c     = {9'd0, moment_c2};
    wire [31:0] cden_save  = cden_a ^ cden_b ^ cden_c;
    wire [31:0] cden_carry = {(cden_a[30:0] & cden_b[30:0]) | (cden_a[30:0] & cden_c[30:0]) |
                              (cden_b[30:0] & cden_c[30:0]), 1'b0};
    wire [31:0] cden_sum;
    wire        cden_carry_unused;

    paq_select_add #(.WIDTH(32)) u_cden_add (
        .augend (cden_save),
        .addend (cden_carry),
        .sum    (cden_sum),
        .carry  (cden_carry_unused)
    );

    reg        ratio_valid;
    reg        ratio_trial;
    reg [33:0] ratio_lnum;
    reg [33:0] ratio_lden;
    reg [31:0] ratio_cnum;
    reg [31:0] ratio_cden;
    reg        ratio_negative;
    reg [4:0]  ratio_mask_shift;
    reg [10:0] ratio_index;
    reg        ratio_last;
    reg        ratio_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            ratio_valid <= 1'b0;
        end else begin
            ratio_valid <= moment_valid;
        end
    end

    // Both trial sums of squares stay below 2^33 and the contrast terms below
    // 2^32, so the ratio operands are cut to 34 and 32 bits.
    always @(posedge similarity_clk) begin
        ratio_trial      <= moment_trial;
        ratio_lnum       <= moment_lnum;
        ratio_lden       <= {moment_squares, 1'b0} + {14'd0, moment_c1};
        ratio_cnum       <= contrast_positive[35] ? contrast_negative[31:0] : contrast_positive[31:0];
        ratio_cden       <= cden_sum;
        ratio_negative   <= contrast_positive[35];
        ratio_mask_shift <= (msb_v > moment_msb_m) ? msb_v - moment_msb_m : 5'd0;
        ratio_index      <= moment_index;
        ratio_last       <= moment_last;
        ratio_partial    <= moment_partial;
    end

    // ------------------------------------------------------------------------
    // Luminance and contrast dividers
    // ------------------------------------------------------------------------

    wire        luminance_valid;
    wire [15:0] luminance;
    wire [18:0] luminance_tag;
    wire [15:0] contrast;
    wire        contrast_negative_out;

    paq_divider #(
        .NUM_WIDTH (49),
        .DEN_WIDTH (34),
        .QUO_WIDTH (16),
        .TAG_WIDTH (19)
    ) u_luminance_divider (
        .clk         (similarity_clk),
        .rst         (rst),
        .in_valid    (ratio_valid),
        .numerator   ({ratio_lnum, 15'd0}),
        .denominator (ratio_lden),
        .in_tag      ({ratio_trial, ratio_last, ratio_partial, ratio_index, ratio_mask_shift}),
        .out_valid   (luminance_valid),
        .quotient    (luminance),
        .out_tag     (luminance_tag)
    );

    // The valid chain of this copy is unused and is removed in synthesis.
    wire contrast_valid_unused;

    paq_divider #(
        .NUM_WIDTH (47),
        .DEN_WIDTH (32),
        .QUO_WIDTH (16),
        .TAG_WIDTH (1)
    ) u_contrast_divider (
        .clk         (similarity_clk),
        .rst         (rst),
        .in_valid    (ratio_valid),
        .numerator   ({ratio_cnum, 15'd0}),
        .denominator (ratio_cden),
        .in_tag      (ratio_negative),
        .out_valid   (contrast_valid_unused),
        .quotient    (contrast),
        .out_tag     (contrast_negative_out)
    );

    // ------------------------------------------------------------------------
    // Quality partial products and bias
    // ------------------------------------------------------------------------

    reg        weight_valid;
    reg        weight_trial;
    reg [15:0] weight_ll;
    reg [15:0] weight_lh;
    reg [15:0] weight_hl;
    reg [15:0] weight_hh;
    reg        weight_negative;
    reg [12:0] weight_bias;
    reg [10:0] weight_index;
    reg        weight_last;
    reg        weight_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= luminance_valid;
        end
    end

    always @(posedge similarity_clk) begin
        weight_trial    <= luminance_tag[18];
        weight_ll       <= luminance[7:0] * contrast[7:0];
        weight_lh       <= luminance[7:0] * contrast[15:8];
        weight_hl       <= luminance[15:8] * contrast[7:0];
        weight_hh       <= luminance[15:8] * contrast[15:8];
        weight_negative <= contrast_negative_out;
        weight_bias     <= luminance_tag[4:0] * frame_mask_strength;
        weight_index    <= luminance_tag[15:5];
        weight_last     <= luminance_tag[17];
        weight_partial  <= luminance_tag[16];
    end

    // ------------------------------------------------------------------------
    // Quality product
    // ------------------------------------------------------------------------

    reg        scaled_valid;
    reg        scaled_trial;
    reg [31:0] scaled_product;
    reg        scaled_negative;
    reg [12:0] scaled_bias;
    reg [10:0] scaled_index;
    reg        scaled_last;
    reg        scaled_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= weight_valid;
        end
    end

    always @(posedge similarity_clk) begin
        scaled_trial    <= weight_trial;
        scaled_product  <= {16'd0, weight_ll} + {7'd0, {1'b0, weight_lh} + {1'b0, weight_hl}, 8'd0} + {weight_hh, 16'd0};
        scaled_negative <= weight_negative;
        scaled_bias     <= weight_bias;
        scaled_index    <= weight_index;
        scaled_last     <= weight_last;
        scaled_partial  <= weight_partial;
    end

    // ------------------------------------------------------------------------
    // Quality
    // ------------------------------------------------------------------------

    // A negative c makes the shift round toward minus infinity, so the
    // product is negated before the shift and not after.
    wire [32:0] scaled_negated = -{1'b0, scaled_product};

    reg        quality_valid;
    reg        quality_trial;
    reg [15:0] quality;
    reg [12:0] quality_bias;
    reg [10:0] quality_index;
    reg        quality_last;
    reg        quality_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            quality_valid <= 1'b0;
        end else begin
            quality_valid <= scaled_valid;
        end
    end

    always @(posedge similarity_clk) begin
        quality_trial   <= scaled_trial;
        quality         <= scaled_negative ? scaled_negated[31:16] : scaled_product[31:16];
        quality_bias    <= scaled_bias;
        quality_index   <= scaled_index;
        quality_last    <= scaled_last;
        quality_partial <= scaled_partial;
    end

    // ------------------------------------------------------------------------
    // Quality drop and sensitivity
    // ------------------------------------------------------------------------

    // Trial a leaves the quality stage one cycle ahead of trial b.
    reg [15:0] quality_a;

    always @(posedge similarity_clk) begin
        quality_a <= quality;
    end

    wire signed [16:0] quality_drop = $signed({quality_a[15], quality_a}) - $signed({quality[15], quality});

    reg        drop_valid;
    reg [15:0] drop;
    reg [15:0] drop_quality_a;
    reg        drop_sensitive;
    reg [12:0] drop_bias;
    reg [10:0] drop_index;
    reg        drop_last;
    reg        drop_partial;

    always @(posedge similarity_clk) begin
        if (rst) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= quality_valid & quality_trial;
        end
    end

    // Only a sensitive block, whose drop is 1 to 32,768, uses the low 16 bits.
    always @(posedge similarity_clk) begin
        drop           <= quality_drop[15:0];
        drop_quality_a <= quality_a;
        drop_sensitive <= quality_drop > $signed({2'd0, frame_threshold});
        drop_bias      <= quality_bias;
        drop_index     <= quality_index;
        drop_last      <= quality_last;
        drop_partial   <= quality_partial;
    end

    // ------------------------------------------------------------------------
    // Slope divider
    // ------------------------------------------------------------------------

    wire        slope_valid;
    wire [23:0] slope;
    wire [42:0] slope_tag;

    paq_divider #(
        .NUM_WIDTH (24),
        .DEN_WIDTH (16),
        .QUO_WIDTH (24),
        .TAG_WIDTH (43)
    ) u_slope_divider (
        .clk         (similarity_clk),
        .rst         (rst),
        .in_valid    (drop_valid),
        .numerator   ({frame_qp_step, 16'd0}),
        .denominator (drop),
        .in_tag      ({drop_quality_a, drop_sensitive, drop_last, drop_partial, drop_index, drop_bias}),
        .out_valid   (slope_valid),
        .quotient    (slope),
        .out_tag     (slope_tag)
    );

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    wire [15:0] record_quality_a = slope_tag[42:27];
    wire        record_sensitive = slope_tag[26];
    wire        record_last      = slope_tag[25];
    wire        record_partial   = slope_tag[24];
    wire [10:0] record_index     = slope_tag[23:13];
    wire [12:0] record_bias      = slope_tag[12:0];

    always @(posedge similarity_clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= slope_valid;
        end
    end

    always @(posedge similarity_clk) begin
        rec_bank <= record_index[2:0];
        rec_addr <= record_index[10:3];
        rec_last <= record_last;
        rec_data <= {8'd0,
                     1'b1,
                     record_partial,
                     ~record_sensitive,
                     record_bias,
                     record_sensitive ? slope : 24'd0,
                     record_quality_a};
    end

    // ------------------------------------------------------------------------
    // Leading-one positions
    // ------------------------------------------------------------------------

    function [4:0] msb32;
        input [31:0] value;
        integer i;
        begin
            msb32 = 5'd0;
            for (i = 1; i < 32; i = i + 1) begin
                if (value[i]) begin
                    msb32 = i[4:0];
                end
            end
        end
    endfunction

    function [4:0] msb9;
        input [8:0] value;
        integer i;
        begin
            msb9 = 5'd0;
            for (i = 1; i < 9; i = i + 1) begin
                if (value[i]) begin
                    msb9 = i[4:0];
                end
            end
        end
    endfunction

endmodule
