// Lane path of the tile alone, wired as in the top level.
module link_harness (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         lane0_clk,
    input  wire         lane0_rst_n,
    input  wire [31:0]  lane0_data,
    input  wire [3:0]   lane0_ctrl,
    input  wire         lane0_valid,
    input  wire         lane1_clk,
    input  wire         lane1_rst_n,
    input  wire [31:0]  lane1_data,
    input  wire [3:0]   lane1_ctrl,
    input  wire         lane1_valid,
    input  wire         lane2_clk,
    input  wire         lane2_rst_n,
    input  wire [31:0]  lane2_data,
    input  wire [3:0]   lane2_ctrl,
    input  wire         lane2_valid,
    input  wire         lane3_clk,
    input  wire         lane3_rst_n,
    input  wire [31:0]  lane3_data,
    input  wire [3:0]   lane3_ctrl,
    input  wire         lane3_valid,
    input  wire [31:0]  cfg_time_base,
    input  wire [15:0]  cfg_link_timeout,
    output wire         frame_valid,
    output wire [31:0]  frame_time,
    output wire [127:0] frame_data,
    output wire         link_up,
    output wire         link_event,
    output wire [3:0]   link_event_code,
    output wire [5:0]   link_event_cause,
    output wire [7:0]   link_event_lanes,
    output wire [31:0]  link_status,
    output wire [31:0]  lane_errors,
    input  wire         lane_errors_clear
);

    wire core_sync_rst_n;

    reset_sync core_reset_sync (
        .clk        (core_clk),
        .async_rst_n(core_rst_n),
        .sync_rst_n (core_sync_rst_n)
    );

`include "link_section.vh"

endmodule
