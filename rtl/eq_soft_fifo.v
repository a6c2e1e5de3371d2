// Two-entry soft-bit output queue; the head drives the port.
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

    wire load_push = push && (count == 2'd0 || count == 2'd1 && pop);

    always @(posedge clk) begin
        if (load_push)
            head[63:0] <= push_data[63:0];
        else if (pop)
            head[63:0] <= tail[63:0];
        if (push && count == 2'd1 && !pop)
            tail <= push_data;
    end

    // The flags are reset so that tlast and tuser are known from reset on
    always @(posedge clk) begin
        if (!rst_n)
            head[65:64] <= 2'b00;
        else if (load_push)
            head[65:64] <= push_data[65:64];
        else if (pop)
            head[65:64] <= tail[65:64];
    end

    assign soft_tvalid = count != 2'd0;
    assign soft_tdata = head[63:0];
    assign soft_tuser = head[64];
    assign soft_tlast = head[65];
    assign room = next_count != 2'd2;

endmodule
