// Shifts a walking one and a PRBS through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chain_lengths.vh"

    // CLOCKS
    // Every domain shifts at 10 ns. The lane clocks are offset from core_clk
    // and from each other, since the domains are unrelated.
    reg core_clk = 1'b1;
    reg [3:0] lane_clk = 4'b1111;

    always #5 core_clk = ~core_clk;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_clock
            initial begin
                #(1.3 * (lane + 1));
                forever #5 lane_clk[lane] = ~lane_clk[lane];
            end
        end
    endgenerate

    wire [15:0] chain_clk = {lane_clk, {12{core_clk}}};

    // DESIGN
    wire [15:0] scan_in;
    wire [15:0] scan_out;

    greigite_bdm dut (
        .core_clk    (core_clk),
        .core_rst_n  (1'b0),
        .lane0_clk   (lane_clk[0]),
        .lane0_rst_n (1'b0),
        .lane0_data  (32'd0),
        .lane0_ctrl  (4'd0),
        .lane0_valid (1'b0),
        .lane1_clk   (lane_clk[1]),
        .lane1_rst_n (1'b0),
        .lane1_data  (32'd0),
        .lane1_ctrl  (4'd0),
        .lane1_valid (1'b0),
        .lane2_clk   (lane_clk[2]),
        .lane2_rst_n (1'b0),
        .lane2_data  (32'd0),
        .lane2_ctrl  (4'd0),
        .lane2_valid (1'b0),
        .lane3_clk   (lane_clk[3]),
        .lane3_rst_n (1'b0),
        .lane3_data  (32'd0),
        .lane3_ctrl  (4'd0),
        .lane3_valid (1'b0),
        .plan_tdata  (64'd0),
        .plan_tvalid (1'b0),
        .plan_tlast  (1'b0),
        .plan_tready (),
        .rpt_tdata   (),
        .rpt_tvalid  (),
        .rpt_tlast   (),
        .rpt_tuser   (),
        .rpt_tready  (1'b1),
        .soft_tdata  (),
        .soft_tvalid (),
        .soft_tlast  (),
        .soft_tuser  (),
        .soft_tready (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CHAINS
    // A bit sent before rising edge n leaves the last flop after edge
    // n + LENGTH - 1 and is sampled at the falling edge after it. Each SDFH
    // passes its SI on through QN, so an odd chain inverts.
    reg [15:0] done = 16'd0;
    integer errors [0:15];

    genvar chain;
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : shift
            localparam integer LENGTH = CHAIN_LENGTH[chain * 16 +: 16];
            localparam integer WALK_END = LENGTH + 8;
            localparam integer CYCLES = 3 * LENGTH + 24;

            reg sent [0:CYCLES - 1];
            reg data_bit = 1'b0;
            reg [14:0] prbs = 15'h1234 + chain;
            reg expected;
            integer cycle = 0;
            integer checked = 0;
            integer first_error = -1;

            assign scan_in[chain] = data_bit;

            initial errors[chain] = 0;

            always @(negedge chain_clk[chain]) begin
                if (cycle < CYCLES) begin
                    if (cycle >= LENGTH) begin
                        expected = sent[cycle - LENGTH] ^ (LENGTH % 2 == 1);
                        checked = checked + 1;
                        if (scan_out[chain] !== expected) begin
                            errors[chain] = errors[chain] + 1;
                            if (first_error < 0)
                                first_error = cycle - LENGTH;
                        end
                    end

                    // walking one, then PRBS-15
                    if (cycle < WALK_END) begin
                        sent[cycle] = (cycle == 3);
                    end else begin
                        sent[cycle] = prbs[14] ^ prbs[13];
                        prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
                    end
                    data_bit <= sent[cycle];
                    cycle = cycle + 1;
                end else if (!done[chain]) begin
                    $display("chain %0d length %0d checked %0d errors %0d first bad bit %0d",
                             chain, LENGTH, checked, errors[chain], first_error);
                    done[chain] = 1'b1;
                end
            end
        end
    endgenerate

    // RESULT
    integer total;
    integer index;

    initial begin
        wait (&done);
        total = 0;
        for (index = 0; index < 16; index = index + 1)
            total = total + errors[index];
        if (total == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d wrong bits", total);
        $finish;
    end

    initial begin
        #100000;
        $display("SCAN SHIFT FAIL: watchdog");
        $finish;
    end

endmodule
