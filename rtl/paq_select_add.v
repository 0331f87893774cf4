// ----------------------------------------------------------------------------
// paq_select_add.v : carry-select adder with carry out
// ----------------------------------------------------------------------------

// The upper half is added twice, with and without the carry of the lower
// half, so the carry chain is half the operand width.
module paq_select_add #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] augend,
    input  wire [WIDTH-1:0] addend,
    output wire [WIDTH-1:0] sum,
    output wire             carry
);

    localparam LOW  = WIDTH / 2;
    localparam HIGH = WIDTH - LOW;

    wire [LOW:0]  low_result   = {1'b0, augend[LOW-1:0]} + {1'b0, addend[LOW-1:0]};
    wire [HIGH:0] high_plain   = {1'b0, augend[WIDTH-1:LOW]} + {1'b0, addend[WIDTH-1:LOW]};
    wire [HIGH:0] high_carried = {1'b0, augend[WIDTH-1:LOW]} + {1'b0, addend[WIDTH-1:LOW]} + {{HIGH{1'b0}}, 1'b1};
    wire [HIGH:0] high_result  = low_result[LOW] ? high_carried : high_plain;

    assign sum   = {high_result[HIGH-1:0], low_result[LOW-1:0]};
    assign carry = high_result[HIGH];

endmodule
