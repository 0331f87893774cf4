// ----------------------------------------------------------------------------
// paq_handshake_sink.v : answering side of a four-phase crossing
// ----------------------------------------------------------------------------
module paq_handshake_sink (
    input  clk,
    input  rst,
    input  req_async,
    input  finish,
    output take,
    output ack
);

    wire req_sync;
    reg  taken_q;
    reg  ack_q;

    paq_sync u_req_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (req_async),
        .sync_out (req_sync)
    );

    assign take = req_sync && !taken_q;

    always @(posedge clk) begin
        if (rst) begin
            taken_q <= 1'b0;
            ack_q   <= 1'b0;
        end else begin
            if (take) begin
                taken_q <= 1'b1;
            end else if (!req_sync) begin
                taken_q <= 1'b0;
            end

            if (!req_sync) begin
                ack_q <= 1'b0;
            end else if (finish && (take || taken_q)) begin
                ack_q <= 1'b1;
            end
        end
    end

    assign ack = ack_q;

endmodule
