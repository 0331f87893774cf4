// ----------------------------------------------------------------------------
// paq_offset_packer.v : offset beat FIFO and m_ofs master
// ----------------------------------------------------------------------------

module paq_offset_packer (
    input  wire        clk,
    input  wire        lane_clk,
    input  wire        rst,

    // read credits
    input  wire        issue,
    output wire        credit_ok,

    // beats from the lanes
    input  wire        push,
    input  wire        push_first,
    input  wire        push_last,
    input  wire        zero,
    input  wire [63:0] offsets,

    // frame fields
    input  wire        frame_error,
    input  wire [3:0]  frame_number,

    // offset stream
    output wire [63:0] m_ofs_tdata,
    output wire        m_ofs_tvalid,
    input  wire        m_ofs_tready,
    output wire        m_ofs_tlast,
    output wire [5:0]  m_ofs_tuser,

    output wire        frame_end
);

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Eight credits cover the eight cycles from a read issue to the return of
    // its credit, so the output pass runs at one beat a cycle with tready high.
    localparam DEPTH = 8;

    reg  [3:0]       credits;
    reg  [DEPTH-1:0] valid;
    wire             pop = valid[0] && m_ofs_tready;

    assign credit_ok = (credits != 4'd0) || pop;

    always @(posedge clk) begin
        if (rst)
            credits <= DEPTH;
        else
            credits <= credits - {3'd0, issue} + {3'd0, pop};
    end

    // ------------------------------------------------------------------------
    // Beat FIFO, head at entry 0
    // ------------------------------------------------------------------------

    reg  [66*DEPTH-1:0] entries;

    wire [65:0]      push_word = {push_last, push_first, zero ? 64'd0 : offsets};

    always @(posedge clk) begin
        if (rst)
            valid <= {DEPTH{1'b0}};
        else if (push && !pop)
            valid <= {valid[DEPTH-2:0], 1'b1};
        else if (pop && !push)
            valid <= {1'b0, valid[DEPTH-1:1]};
    end

    genvar k;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : entry_gen
            wire        tail;
            wire        free_slot;
            wire [65:0] above;

            if (k == DEPTH - 1) begin : top
                assign tail  = valid[k];
                assign above = push_word;
            end else begin : inner
                assign tail  = valid[k] && !valid[k+1];
                assign above = entries[66*(k+1) +: 66];
            end

            if (k == 0) begin : bottom
                assign free_slot = !valid[k];
            end else begin : upper
                assign free_slot = !valid[k] && valid[k-1];
            end

            always @(posedge lane_clk) begin
                if (pop && push && tail)
                    entries[66*k +: 66] <= push_word;
                else if (pop)
                    entries[66*k +: 66] <= above;
                else if (push && free_slot)
                    entries[66*k +: 66] <= push_word;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    assign m_ofs_tdata  = entries[63:0];
    assign m_ofs_tvalid = valid[0];
    // The entries have no reset, so the control bits are qualified by the
    // valid flag to keep them known after reset.
    assign m_ofs_tlast  = valid[0] & entries[65];
    assign m_ofs_tuser  = {frame_number, frame_error, valid[0] & entries[64]};

    assign frame_end    = pop && entries[65];

endmodule
