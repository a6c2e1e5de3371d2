// Four-state check that no control output is unknown once every reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

    reg core_clk = 1'b0;
    reg [3:0] lane_clk = 4'b0000;
    reg core_rst_n = 1'b0;
    reg [3:0] lane_rst_n = 4'b0000;

    always #0.625 core_clk = ~core_clk;
    always #5.0 lane_clk[0] = ~lane_clk[0];
    always #5.1 lane_clk[1] = ~lane_clk[1];
    always #4.9 lane_clk[2] = ~lane_clk[2];
    always #5.05 lane_clk[3] = ~lane_clk[3];

    wire        plan_tready;
    wire [31:0] rpt_tdata;
    wire        rpt_tvalid;
    wire        rpt_tlast;
    wire        rpt_tuser;
    wire [63:0] soft_tdata;
    wire        soft_tvalid;
    wire        soft_tlast;
    wire        soft_tuser;
    wire [15:0] scan_out;

    greigite_bdm dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane0_clk  (lane_clk[0]),
        .lane0_rst_n(lane_rst_n[0]),
        .lane0_data (32'd0),
        .lane0_ctrl (4'd0),
        .lane0_valid(1'b0),
        .lane1_clk  (lane_clk[1]),
        .lane1_rst_n(lane_rst_n[1]),
        .lane1_data (32'd0),
        .lane1_ctrl (4'd0),
        .lane1_valid(1'b0),
        .lane2_clk  (lane_clk[2]),
        .lane2_rst_n(lane_rst_n[2]),
        .lane2_data (32'd0),
        .lane2_ctrl (4'd0),
        .lane2_valid(1'b0),
        .lane3_clk  (lane_clk[3]),
        .lane3_rst_n(lane_rst_n[3]),
        .lane3_data (32'd0),
        .lane3_ctrl (4'd0),
        .lane3_valid(1'b0),
        .plan_tdata (64'd0),
        .plan_tvalid(1'b0),
        .plan_tlast (1'b0),
        .plan_tready(plan_tready),
        .rpt_tdata  (rpt_tdata),
        .rpt_tvalid (rpt_tvalid),
        .rpt_tlast  (rpt_tlast),
        .rpt_tuser  (rpt_tuser),
        .rpt_tready (1'b1),
        .soft_tdata (soft_tdata),
        .soft_tvalid(soft_tvalid),
        .soft_tlast (soft_tlast),
        .soft_tuser (soft_tuser),
        .soft_tready(1'b1),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    wire [8:0] controls = {plan_tready, rpt_tvalid, rpt_tlast, rpt_tuser, soft_tvalid, soft_tlast, soft_tuser, |scan_out, 1'b0};
    integer cycle;
    integer unknown;

    // RESET, THEN WATCH
    initial begin
        unknown = 0;
        #40;
        core_rst_n = 1'b1;
        lane_rst_n = 4'b1111;
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(posedge core_clk);
            #0.1;
            if (cycle >= 8 && ^controls === 1'bx) begin
                if (unknown < 10)
                    $display("unknown control output at cycle %0d: %b", cycle, controls);
                unknown = unknown + 1;
            end
        end
        if (unknown == 0)
            $display("RESET X CHECK PASS");
        else
            $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
