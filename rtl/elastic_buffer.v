// Lane-to-core elastic buffer with Gray pointers and the arm handshake.
module elastic_buffer (
    // LANE SIDE
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write,
    input  wire [45:0] write_data,
    input  wire        write_in_sync,
    input  wire        write_fault,
    output wire        write_arm,       // arm as seen in the lane domain

    // CORE SIDE
    input  wire        read_clk,
    input  wire        arm,
    input  wire        read,
    output wire [45:0] read_data,
    output reg         available,
    output wire        ack,
    output wire        released,        // lane out of reset
    output wire        in_sync,
    output wire        fault,
    output wire        overflow
);

    // ARM INTO THE LANE DOMAIN
    sync_2ff arm_sync (
        .clk     (write_clk),
        .async_in(arm),
        .sync_out(write_arm)
    );

    // WRITE POINTER
    // Only the arm handshake clears the write pointer. A lane reset leaves it alone,
    // so the core never samples a pointer in the middle of a jump.
    reg  [5:0] write_pointer;
    reg  [5:0] write_gray;
    reg        write_overflow;
    reg        write_ack;
    wire [5:0] read_gray_lane;
    wire [5:0] read_pointer_lane;
    reg  [5:0] read_pointer;
    reg  [5:0] read_gray;
    genvar     i;

    generate
        for (i = 0; i < 6; i = i + 1) begin : read_decode
            assign read_pointer_lane[i] = ^read_gray_lane[5:i];
        end
    endgenerate

    wire [5:0] lane_occupancy = write_pointer - read_pointer_lane;
    wire       full = lane_occupancy[5];
    wire       push = write & ~full;
    wire [5:0] write_next = write_pointer + 6'd1;

    always @(posedge write_clk) begin
        if (!write_arm) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end else if (push) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[5:1]};
        end
    end

    always @(posedge write_clk) begin
        if (!write_arm)
            write_overflow <= 1'b0;
        else if (write & full)
            write_overflow <= 1'b1;
    end

    // The acknowledge follows arm in reset as well, so that a lane in reset still
    // clears its pointers before arm rises again. The core trusts it only while it
    // sees the lane released, because a lane clock that has not run since power-up
    // leaves it unknown.
    always @(posedge write_clk) begin
        write_ack <= write_arm;
    end

    sync_2ff #(.WIDTH(6)) read_pointer_sync (
        .clk     (write_clk),
        .async_in(read_gray),
        .sync_out(read_gray_lane)
    );

    // STORAGE
    ram_32x46_2clk storage (
        .write_clk    (write_clk),
        .write        (push),
        .write_address(write_pointer[4:0]),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read         (read),
        .read_address (read_pointer[4:0]),
        .read_data    (read_data)
    );

    // READ POINTER
    reg  [5:0] write_pointer_core;
    wire [5:0] write_binary;
    wire [5:0] write_gray_core;
    wire [5:0] read_next = read_pointer + 6'd1;

    sync_2ff #(.WIDTH(6)) write_pointer_sync (
        .clk     (read_clk),
        .async_in(write_gray),
        .sync_out(write_gray_core)
    );

    generate
        for (i = 0; i < 6; i = i + 1) begin : write_decode
            assign write_binary[i] = ^write_gray_core[5:i];
        end
    endgenerate

    always @(posedge read_clk) begin
        write_pointer_core <= write_binary;
        available <= (write_pointer_core != read_pointer);
    end

    always @(posedge read_clk) begin
        if (!arm) begin
            read_pointer <= 6'd0;
            read_gray <= 6'd0;
        end else if (read) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[5:1]};
        end
    end

    // LANE STATUS INTO THE CORE DOMAIN
    // write_rst_n comes straight from the lane's reset synchronizer, which asserts
    // without a lane clock edge.
    sync_2ff #(.WIDTH(5)) status_sync (
        .clk     (read_clk),
        .async_in({write_rst_n, write_ack, write_overflow, write_fault, write_in_sync}),
        .sync_out({released, ack, overflow, fault, in_sync})
    );

endmodule
