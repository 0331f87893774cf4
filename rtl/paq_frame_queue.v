// ----------------------------------------------------------------------------
// paq_frame_queue.v : delayed queue of frame tokens
// ----------------------------------------------------------------------------
module paq_frame_queue #(
    parameter QUEUE_DELAY = 112
) (
    input          clk,
    input          rst,

    input          tok_valid,
    input          tok_error,
    input  [143:0] tok_ctx,
    output         queue_ready,
    output         queue_normal_pending,

    output         frame_valid,
    output         frame_error,
    output [143:0] frame_ctx,
    input          frame_ready
);

    // Context bits 143:127 are reserved zero and are not stored
    localparam CTX_BITS = 127;

    reg [CTX_BITS-1:0]    ctx_mem [0:15];
    reg [15:0]            error_mem;
    reg [3:0]             write_ptr_q;
    reg [3:0]             read_ptr_q;
    reg [4:0]             count_q;
    reg [4:0]             normal_count_q;
    reg [4:0]             matured_q;
    reg [QUEUE_DELAY-1:0] delay_q;

    wire push    = tok_valid && (count_q != 5'd16);
    wire pop     = frame_ready && (matured_q != 5'd0);
    wire matured = delay_q[QUEUE_DELAY-1];

    wire pop_normal  = pop && !error_mem[read_ptr_q];
    wire push_normal = push && !tok_error;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (push) begin
            ctx_mem[write_ptr_q]   <= tok_ctx[CTX_BITS-1:0];
            error_mem[write_ptr_q] <= tok_error;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and counts
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            write_ptr_q    <= 4'd0;
            read_ptr_q     <= 4'd0;
            count_q        <= 5'd0;
            normal_count_q <= 5'd0;
        end else begin
            if (push) begin
                write_ptr_q <= write_ptr_q + 4'd1;
            end
            if (pop) begin
                read_ptr_q <= read_ptr_q + 4'd1;
            end
            count_q        <= count_q + {4'd0, push} - {4'd0, pop};
            normal_count_q <= normal_count_q + {4'd0, push_normal} - {4'd0, pop_normal};
        end
    end

    // ------------------------------------------------------------------------
    // Maturity delay
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            delay_q   <= {QUEUE_DELAY{1'b0}};
            matured_q <= 5'd0;
        end else begin
            delay_q   <= {delay_q[QUEUE_DELAY-2:0], push};
            matured_q <= matured_q + {4'd0, matured} - {4'd0, pop};
        end
    end

    // One token may be in flight from the ingest when this is sampled
    assign queue_ready          = (count_q < 5'd15);
    assign queue_normal_pending = (normal_count_q != 5'd0);

    assign frame_valid = (matured_q != 5'd0);
    assign frame_error = error_mem[read_ptr_q];
    assign frame_ctx   = {{(144-CTX_BITS){1'b0}}, ctx_mem[read_ptr_q]};

endmodule
