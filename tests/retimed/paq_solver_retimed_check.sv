// ----------------------------------------------------------------------------
// paq_solver_retimed_check.sv : bit 0 of the solver's read masks
// ----------------------------------------------------------------------------

// Synthesis replaces last_mask[0] and issue_mask[0] by a constant 1. This
// checker is bound into the RTL solver and fails if either bit is 0 where
// it is read, or if no read issues at all.
module paq_solver_retimed_check (
    input       clk,
    input       rst,
    input       busy,
    input       reading,
    input       issue,
    input [7:0] last_mask,
    input [7:0] issue_mask
);

    longint issues = 0;
    int     errors = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if ((busy || reading) && last_mask[0] !== 1'b1) begin
                errors++;
                if (errors <= 5) $display("RETIMED ERROR at %0t: last_mask[0] is %b while the solver is busy", $time, last_mask[0]);
            end
            if (issue && issue_mask[0] !== 1'b1) begin
                errors++;
                if (errors <= 5) $display("RETIMED ERROR at %0t: issue_mask[0] is %b on an issued read", $time, issue_mask[0]);
            end
            if (issue) issues++;
        end
    end

    final begin
        $display("RETIMED: %0d cycles with a read issued, %0d errors", issues, errors);
        if (errors == 0 && issues > 0) $display("RETIMED PASS");
        else $display("RETIMED FAIL");
    end

endmodule

bind paq_solver paq_solver_retimed_check u_retimed_check (
    .clk        (clk),
    .rst        (rst),
    .busy       (busy),
    .reading    (reading),
    .issue      (issue),
    .last_mask  (last_mask),
    .issue_mask (issue_mask)
);
