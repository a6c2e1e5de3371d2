// Deliberately broken copy of the soft-bit queue: its tlast and tuser flags have no reset.
module eq_soft_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [65:0] push_data,     // {last, user, data}
    output wire [63:0] soft_tdata,
    output wire        soft_tvalid,
    output wire        soft_tlast,
    output wire        soft_tuser,
    input  wire        soft_tready,
    output wire        room           // an entry is free in the next cycle
);

    reg [65:0] head;
    reg [65:0] tail;
    reg [1:0]  count;

    wire pop = soft_tvalid & soft_tready;
    wire [1:0] next_count = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n)
            count <= 2'd0;
        else
            count <= next_count;
    end

    always @(posedge clk) begin
        if (push && (count == 2'd0 || count == 2'd1 && pop))
            head <= push_data;
        else if (pop)
            head <= tail;
        if (push && count == 2'd1 && !pop)
            tail <= push_data;
    end

    assign soft_tvalid = count != 2'd0;
    assign soft_tdata = head[63:0];
    assign soft_tuser = head[64];
    assign soft_tlast = head[65];
    assign room = next_count != 2'd2;

endmodule
