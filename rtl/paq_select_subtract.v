// ----------------------------------------------------------------------------
// paq_select_subtract.v : carry-select subtractor with borrow out
// ----------------------------------------------------------------------------

// The upper half is subtracted twice, with and without the borrow of the
// lower half, so the carry chain is half the operand width.
module paq_select_subtract #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] minuend,
    input  wire [WIDTH-1:0] subtrahend,
    output wire [WIDTH-1:0] difference,
    output wire             borrow
);

    localparam LOW  = WIDTH / 2;
    localparam HIGH = WIDTH - LOW;

    wire [LOW:0]  low_result    = {1'b0, minuend[LOW-1:0]} - {1'b0, subtrahend[LOW-1:0]};
    wire [HIGH:0] high_plain    = {1'b0, minuend[WIDTH-1:LOW]} - {1'b0, subtrahend[WIDTH-1:LOW]};
    wire [HIGH:0] high_borrowed = {1'b0, minuend[WIDTH-1:LOW]} - {1'b0, subtrahend[WIDTH-1:LOW]} - {{HIGH{1'b0}}, 1'b1};
    wire [HIGH:0] high_result   = low_result[LOW] ? high_borrowed : high_plain;

    assign difference = {high_result[HIGH-1:0], low_result[LOW-1:0]};
    assign borrow     = high_result[HIGH];

endmodule
