// Decision-feedback look-ahead over three cycles and the slicer.
module eq_lookahead (
    input  wire        clk,
    input  wire        qam,
    input  wire        first_has_1,     // symbol entering the first sum has d(n-1)
    input  wire        first_has_3,     // and d(n-3)
    input  wire        second_has_2,    // symbol entering the second sum has d(n-2)
    input  wire        slicer_valid,
    input  wire        slicer_training,
    input  wire [1:0]  preamble,        // {i negative, q negative} of the training symbol
    input  wire [13:0] derotated_i,
    input  wire [13:0] derotated_q,
    input  wire [27:0] tap_b1,
    input  wire [27:0] tap_b2,
    input  wire [27:0] tap_b3,
    output reg  [15:0] z_i,
    output reg  [15:0] z_q,
    output reg  [3:0]  decision         // {i negative, i outer, q negative, q outer}
);

    // Level index {negative, outer} selects +1, +3, -1 or -3 times the tap part.
    function [13:0] level_product;
        input [51:0] multiples;
        input [1:0]  index;
        begin
            level_product = {multiples[13*index+12], multiples[13*index +: 13]};
        end
    endfunction

    // TAP MULTIPLES
    wire [10:0] t1_i = tap_b1[27:17];
    wire [10:0] t1_q = tap_b1[13:3];
    wire [10:0] t2_i = tap_b2[27:17];
    wire [10:0] t2_q = tap_b2[13:3];
    wire [10:0] t3_i = tap_b3[27:17];
    wire [10:0] t3_q = tap_b3[13:3];

    wire [51:0] m1_i;
    wire [51:0] m1_q;
    wire [51:0] m2_i;
    wire [51:0] m2_q;
    wire [51:0] m3_i;
    wire [51:0] m3_q;

    eq_level_multiples multiples_1i (.tap(t1_i), .multiples(m1_i));
    eq_level_multiples multiples_1q (.tap(t1_q), .multiples(m1_q));
    eq_level_multiples multiples_2i (.tap(t2_i), .multiples(m2_i));
    eq_level_multiples multiples_2q (.tap(t2_q), .multiples(m2_q));
    eq_level_multiples multiples_3i (.tap(t3_i), .multiples(m3_i));
    eq_level_multiples multiples_3q (.tap(t3_q), .multiples(m3_q));

    // FEEDBACK PRODUCTS FOR ALL 16 POINTS
    reg [16*14-1:0] k1_i;
    reg [16*14-1:0] k1_q;
    reg [16*14-1:0] k2_i;
    reg [16*14-1:0] k2_q;
    reg [51:0]      p3_i;
    reg [51:0]      p3_q;

    genvar a;
    generate
        for (a = 0; a < 16; a = a + 1) begin : point
            wire [3:0] index = a;
            wire [1:0] a_i = index[3:2];
            wire [1:0] a_q = index[1:0];
            always @(posedge clk) begin
                k1_i[14*a +: 14] <= first_has_1 ? level_product(m1_i, a_i) + level_product(m1_q, a_q ^ 2'b10) : 14'd0;
                k1_q[14*a +: 14] <= first_has_1 ? level_product(m1_i, a_q) + level_product(m1_q, a_i) : 14'd0;
                k2_i[14*a +: 14] <= second_has_2 ? level_product(m2_i, a_i) + level_product(m2_q, a_q ^ 2'b10) : 14'd0;
                k2_q[14*a +: 14] <= second_has_2 ? level_product(m2_i, a_q) + level_product(m2_q, a_i) : 14'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        p3_i <= first_has_3 ? m3_i : 52'd0;
        p3_q <= first_has_3 ? m3_q : 52'd0;
    end

    // FIRST SUM: DEROTATED OUTPUT, b3 d(n-3) AND b1 a
    wire [13:0] b3_ii = level_product(p3_i, decision[3:2]);
    wire [13:0] b3_qq = level_product(p3_q, decision[1:0] ^ 2'b10);
    wire [13:0] b3_iq = level_product(p3_i, decision[1:0]);
    wire [13:0] b3_qi = level_product(p3_q, decision[3:2]);
    wire [15:0] common_i = {{2{derotated_i[13]}}, derotated_i} + {{2{b3_ii[13]}}, b3_ii} + {{2{b3_qq[13]}}, b3_qq};
    wire [15:0] common_q = {{2{derotated_q[13]}}, derotated_q} + {{2{b3_iq[13]}}, b3_iq} + {{2{b3_qi[13]}}, b3_qi};

    reg [16*16-1:0] first_i;
    reg [16*16-1:0] first_q;

    generate
        for (a = 0; a < 16; a = a + 1) begin : first_sum
            always @(posedge clk) begin
                first_i[16*a +: 16] <= common_i + {{2{k1_i[14*a+13]}}, k1_i[14*a +: 14]};
                first_q[16*a +: 16] <= common_q + {{2{k1_q[14*a+13]}}, k1_q[14*a +: 14]};
            end
        end
    endgenerate

    // SECOND SUM: b2 d(n-2)
    wire [13:0] b2_i = k2_i[14*decision +: 14];
    wire [13:0] b2_q = k2_q[14*decision +: 14];

    reg [16*16-1:0] second_i;
    reg [16*16-1:0] second_q;

    wire [63:0] sliced;

    generate
        for (a = 0; a < 16; a = a + 1) begin : second_sum
            always @(posedge clk) begin
                second_i[16*a +: 16] <= first_i[16*a +: 16] + {{2{b2_i[13]}}, b2_i};
                second_q[16*a +: 16] <= first_q[16*a +: 16] + {{2{b2_q[13]}}, b2_q};
            end

            // SLICER: ALL 16 SUMS, THEN d(n-1) PICKS ONE
            wire [15:0] value_i = second_i[16*a +: 16];
            wire [15:0] value_q = second_q[16*a +: 16];
            assign sliced[4*a+3] = value_i[15];
            assign sliced[4*a+2] = ~qam | (|(value_i[14:10] ^ {5{value_i[15]}}));
            assign sliced[4*a+1] = value_q[15];
            assign sliced[4*a] = ~qam | (|(value_q[14:10] ^ {5{value_q[15]}}));
        end
    endgenerate

    always @(posedge clk) begin
        z_i <= second_i[16*decision +: 16];
        z_q <= second_q[16*decision +: 16];
        if (!slicer_valid)
            decision <= 4'd0;
        else if (slicer_training)
            decision <= {preamble[1], 1'b1, preamble[0], 1'b1};
        else
            decision <= sliced[4*decision +: 4];
    end

endmodule
