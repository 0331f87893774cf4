// cden_reference.v : the contrast denominator as one expression, as the
// similarity unit computed it up to run r11; the reference of tests/equiv.
module cden_reference (
    input  wire [31:0] moment_vs,
    input  wire [31:0] moment_vt,
    input  wire [22:0] moment_c2,
    output wire [31:0] cden
);
    assign cden = ((moment_vs + moment_vt) << 1) + {9'd0, moment_c2};
endmodule
