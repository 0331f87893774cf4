// ----------------------------------------------------------------------------
// paq_handshake_source.v : requesting side of a four-phase crossing
// ----------------------------------------------------------------------------
module paq_handshake_source (
    input  clk,
    input  rst,
    input  start,
    input  abort,
    input  ack_async,
    output req,
    output idle,
    output done
);

    wire ack_sync;
    reg  req_q;

    paq_sync u_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (ack_async),
        .sync_out (ack_sync)
    );

    // An aborted request drops at once and the source stays busy until the
    // acknowledge is seen low, so a late acknowledge is never taken as new.
    always @(posedge clk) begin
        if (rst) begin
            req_q <= 1'b0;
        end else if (req_q && (ack_sync || abort)) begin
            req_q <= 1'b0;
        end else if (start && !ack_sync) begin
            req_q <= 1'b1;
        end
    end

    assign req  = req_q;
    assign idle = !req_q && !ack_sync;
    assign done = req_q && ack_sync;

endmodule
