// ----------------------------------------------------------------------------
// paq_skid.v : two-entry stream skid buffer
// ----------------------------------------------------------------------------
module paq_skid #(
    parameter WIDTH = 78
) (
    input              clk,
    input              rst,
    input              allow,

    input  [WIDTH-1:0] s_data,
    input              s_valid,
    output             s_ready,

    output [WIDTH-1:0] head_data,
    output             head_valid,
    input              pop
);

    reg [WIDTH-1:0] entry0_q;
    reg [WIDTH-1:0] entry1_q;
    reg [1:0]       count_q;
    reg             ready_q;

    wire push = s_valid && ready_q;
    wire take = pop && (count_q != 2'd0);

    wire [1:0] count_next = count_q + {1'b0, push} - {1'b0, take};

    always @(posedge clk) begin
        if (rst) begin
            count_q <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            count_q <= count_next;
            ready_q <= allow && (count_next != 2'd2);
        end
    end

    // Entry 0 is the head
    always @(posedge clk) begin
        case ({push, take})
            2'b10: begin
                if (count_q == 2'd0) begin
                    entry0_q <= s_data;
                end else begin
                    entry1_q <= s_data;
                end
            end
            2'b01: begin
                entry0_q <= entry1_q;
            end
            2'b11: begin
                if (count_q == 2'd1) begin
                    entry0_q <= s_data;
                end else begin
                    entry0_q <= entry1_q;
                    entry1_q <= s_data;
                end
            end
            default: begin
            end
        endcase
    end

    assign s_ready    = ready_q;
    assign head_data  = entry0_q;
    assign head_valid = (count_q != 2'd0);

endmodule
