// ----------------------------------------------------------------------------
// paq_divider.v : pipelined restoring divider, one bit per stage
// ----------------------------------------------------------------------------

// The numerator must be below denominator * 2^QUO_WIDTH, so that the
// quotient fits and the first partial remainder is below the denominator.
module paq_divider #(
    parameter NUM_WIDTH = 24,
    parameter DEN_WIDTH = 16,
    parameter QUO_WIDTH = 24,
    parameter TAG_WIDTH = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    input  wire [NUM_WIDTH-1:0] numerator,
    input  wire [DEN_WIDTH-1:0] denominator,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire                 out_valid,
    output wire [QUO_WIDTH-1:0] quotient,
    output wire [TAG_WIDTH-1:0] out_tag
);

    // ------------------------------------------------------------------------
    // Stage chains
    // ------------------------------------------------------------------------

    localparam HIGH_WIDTH = NUM_WIDTH - QUO_WIDTH;

    // Each stage holds its partial remainder, its divisor, and one word that
    // shifts the numerator's low bits out at the top while quotient bits
    // enter at the bottom.
    wire [QUO_WIDTH*DEN_WIDTH-1:0]     remainder_chain;
    wire [QUO_WIDTH*DEN_WIDTH-1:0]     divisor_chain;
    wire [(QUO_WIDTH+1)*QUO_WIDTH-1:0] shift_chain;
    wire [(QUO_WIDTH+1)*TAG_WIDTH-1:0] tag_chain;
    wire [QUO_WIDTH:0]                 valid_chain;

    generate
        if (HIGH_WIDTH > 0) begin : high_bits
            assign remainder_chain[DEN_WIDTH-1:0] = {{(DEN_WIDTH-HIGH_WIDTH){1'b0}}, numerator[NUM_WIDTH-1:QUO_WIDTH]};
        end else begin : no_high_bits
            assign remainder_chain[DEN_WIDTH-1:0] = {DEN_WIDTH{1'b0}};
        end
    endgenerate

    assign divisor_chain[DEN_WIDTH-1:0] = denominator;
    assign shift_chain[QUO_WIDTH-1:0]   = numerator[QUO_WIDTH-1:0];
    assign tag_chain[TAG_WIDTH-1:0]     = in_tag;
    assign valid_chain[0]               = in_valid;

    // ------------------------------------------------------------------------
    // Quotient stages
    // ------------------------------------------------------------------------

    genvar stage;
    generate
        for (stage = 0; stage < QUO_WIDTH; stage = stage + 1) begin : stage_gen
            wire [DEN_WIDTH-1:0] remainder = remainder_chain[stage*DEN_WIDTH +: DEN_WIDTH];
            wire [DEN_WIDTH-1:0] divisor   = divisor_chain[stage*DEN_WIDTH +: DEN_WIDTH];
            wire [QUO_WIDTH-1:0] shift     = shift_chain[stage*QUO_WIDTH +: QUO_WIDTH];
            wire [DEN_WIDTH:0]   trial     = {remainder, shift[QUO_WIDTH-1]};
            wire                 take;

            reg                  valid_q;
            reg [QUO_WIDTH-1:0]  shift_q;
            reg [TAG_WIDTH-1:0]  tag_q;

            always @(posedge clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= valid_chain[stage];
                end
            end

            always @(posedge clk) begin
                shift_q <= {shift[QUO_WIDTH-2:0], take};
                tag_q   <= tag_chain[stage*TAG_WIDTH +: TAG_WIDTH];
            end

            assign valid_chain[stage+1]                          = valid_q;
            assign shift_chain[(stage+1)*QUO_WIDTH +: QUO_WIDTH] = shift_q;
            assign tag_chain[(stage+1)*TAG_WIDTH +: TAG_WIDTH]   = tag_q;

            // The last stage needs only the compare.
            if (stage < QUO_WIDTH - 1) begin : carry
                wire [DEN_WIDTH:0]   difference;
                wire                 borrow;

                reg  [DEN_WIDTH-1:0] remainder_q;
                reg  [DEN_WIDTH-1:0] divisor_q;

                paq_select_subtract #(.WIDTH(DEN_WIDTH + 1)) u_subtract (
                    .minuend    (trial),
                    .subtrahend ({1'b0, divisor}),
                    .difference (difference),
                    .borrow     (borrow)
                );

                assign take = ~borrow;

                always @(posedge clk) begin
                    remainder_q <= take ? difference[DEN_WIDTH-1:0] : trial[DEN_WIDTH-1:0];
                    divisor_q   <= divisor;
                end

                assign remainder_chain[(stage+1)*DEN_WIDTH +: DEN_WIDTH] = remainder_q;
                assign divisor_chain[(stage+1)*DEN_WIDTH +: DEN_WIDTH]   = divisor_q;
            end else begin : tail
                assign take = trial >= {1'b0, divisor};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign out_valid = valid_chain[QUO_WIDTH];
    assign quotient  = shift_chain[QUO_WIDTH*QUO_WIDTH +: QUO_WIDTH];
    assign out_tag   = tag_chain[QUO_WIDTH*TAG_WIDTH +: TAG_WIDTH];

endmodule
