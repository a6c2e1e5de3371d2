// Two-clock 32x46 register file for one lane's elastic buffer.
module ram_32x46_2clk (
    input  wire        write_clk,
    input  wire        write,
    input  wire [4:0]  write_address,
    input  wire [45:0] write_data,
    input  wire        read_clk,
    input  wire        read,
    input  wire [4:0]  read_address,
    output wire [45:0] read_data
);

    fakeregfile_32x46 macro (
        .wclk     (write_clk),
        .wen_in   (write),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({46{1'b1}}),
        .rclk     (read_clk),
        .ren_in   (read),
        .raddr_in (read_address),
        .rdata_out(read_data)
    );

endmodule
