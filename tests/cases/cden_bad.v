// cden_bad.v : a carry-save contrast denominator with a seeded fault (one
// majority term takes a operand twice); tests/equiv must reject it.
module cden_candidate (
    input  wire [31:0] moment_vs,
    input  wire [31:0] moment_vt,
    input  wire [22:0] moment_c2,
    output wire [31:0] cden
);
    wire [31:0] cden_a     = {moment_vs[30:0], 1'b0};
    wire [31:0] cden_b     = {moment_vt[30:0], 1'b0};
    wire [31:0] cden_c     = {9'd0, moment_c2};
    wire [31:0] cden_save  = cden_a ^ cden_b ^ cden_c;
    wire [31:0] cden_carry = {(cden_a[30:0] & cden_b[30:0]) | (cden_a[30:0] & cden_c[30:0]) |
                              (cden_b[30:0] & cden_a[30:0]), 1'b0};
    wire        cden_carry_unused;

    paq_select_add #(.WIDTH(32)) u_cden_add (
        .augend (cden_save),
        .addend (cden_carry),
        .sum    (cden),
        .carry  (cden_carry_unused)
    );
endmodule
