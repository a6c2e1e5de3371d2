// Decision-feedback look-ahead over three cycles and the slicer.
module eq_lookahead (
    input  wire        clk,
    input  wire        qam,
    input  wire        common_has_3,    // symbol entering the common term has d(n-3)
    input  wire        sums_has_1,      // symbol entering the sums has d(n-1)
    input  wire        sums_has_2,      // and d(n-2)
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

    // A point a = {i negative, i outer, q negative, q outer} has levels l_i and l_q of 1 or 3
    // with a sign. The in-phase part of b a is s_i (b_i u - s_i s_q b_q v), so it is one of the
    // eight point products with the sign of l_i, and the quadrature part is one of the same
    // eight with the sign of l_q.
    function [2:0] in_phase_index;
        input [3:0] point;
        begin
            in_phase_index = {point[3] ^ point[1], point[2], point[0]};
        end
    endfunction

    function [2:0] quadrature_index;
        input [3:0] point;
        begin
            quadrature_index = {~(point[3] ^ point[1]), point[0], point[2]};
        end
    endfunction

    // POINT PRODUCTS OF b1 AND b2
    wire [111:0] values_1;
    wire [111:0] values_2;

    eq_point_products products_1 (
        .tap_i (tap_b1[27:17]),
        .tap_q (tap_b1[13:3]),
        .values(values_1)
    );

    eq_point_products products_2 (
        .tap_i (tap_b2[27:17]),
        .tap_q (tap_b2[13:3]),
        .values(values_2)
    );

    reg [111:0] k1;
    reg [111:0] k2;

    always @(posedge clk) begin
        k1 <= sums_has_1 ? values_1 : 112'd0;
        k2 <= sums_has_2 ? values_2 : 112'd0;
    end

    // MULTIPLES OF b3
    wire [12:0] t3_i = {{2{tap_b3[27]}}, tap_b3[27:17]};
    wire [12:0] t3_q = {{2{tap_b3[13]}}, tap_b3[13:3]};

    reg [10:0] single_i;
    reg [10:0] single_q;
    reg [12:0] triple_i;
    reg [12:0] triple_q;

    always @(posedge clk) begin
        single_i <= common_has_3 ? t3_i[10:0] : 11'd0;
        single_q <= common_has_3 ? t3_q[10:0] : 11'd0;
        triple_i <= common_has_3 ? t3_i + {t3_i[11:0], 1'b0} : 13'd0;
        triple_q <= common_has_3 ? t3_q + {t3_q[11:0], 1'b0} : 13'd0;
    end

    // COMMON TERM: DEROTATED OUTPUT AND b3 d(n-3)
    // A negative term is added as its complement plus one.
    wire [12:0] b3_ii = decision[2] ? triple_i : {{2{single_i[10]}}, single_i};
    wire [12:0] b3_qq = decision[0] ? triple_q : {{2{single_q[10]}}, single_q};
    wire [12:0] b3_iq = decision[0] ? triple_i : {{2{single_i[10]}}, single_i};
    wire [12:0] b3_qi = decision[2] ? triple_q : {{2{single_q[10]}}, single_q};
    wire        negate_ii = decision[3];
    wire        negate_qq = ~decision[1];
    wire        negate_iq = decision[1];
    wire        negate_qi = decision[3];

    reg [15:0] common_i;
    reg [15:0] common_q;

    always @(posedge clk) begin
        common_i <= {{2{derotated_i[13]}}, derotated_i}
            + ({{3{b3_ii[12]}}, b3_ii} ^ {16{negate_ii}}) + ({{3{b3_qq[12]}}, b3_qq} ^ {16{negate_qq}})
            + {15'd0, negate_ii} + {15'd0, negate_qq};
        common_q <= {{2{derotated_q[13]}}, derotated_q}
            + ({{3{b3_iq[12]}}, b3_iq} ^ {16{negate_iq}}) + ({{3{b3_qi[12]}}, b3_qi} ^ {16{negate_qi}})
            + {15'd0, negate_iq} + {15'd0, negate_qi};
    end

    // SUMS: b2 d(n-2), THEN b1 a FOR ALL 16 POINTS
    wire [13:0] b2_i = k2[14*in_phase_index(decision) +: 14];
    wire [13:0] b2_q = k2[14*quadrature_index(decision) +: 14];

    // The complement's plus one enters below the least significant bit, so that each sum stays
    // a single two-input adder.
    wire [16:0] partial_i = {common_i, 1'b1} + {{{2{b2_i[13]}}, b2_i} ^ {16{decision[3]}}, decision[3]};
    wire [16:0] partial_q = {common_q, 1'b1} + {{{2{b2_q[13]}}, b2_q} ^ {16{decision[1]}}, decision[1]};

    reg [16*16-1:0] sum_i;
    reg [16*16-1:0] sum_q;

    wire [63:0] sliced;

    genvar a;
    generate
        for (a = 0; a < 16; a = a + 1) begin : point
            localparam [3:0] POINT = a;
            localparam [2:0] INDEX_I = in_phase_index(POINT);
            localparam [2:0] INDEX_Q = quadrature_index(POINT);
            wire [13:0] term_i = k1[14*INDEX_I +: 14];
            wire [13:0] term_q = k1[14*INDEX_Q +: 14];
            wire [15:0] wide_i = {{2{term_i[13]}}, term_i};
            wire [15:0] wide_q = {{2{term_q[13]}}, term_q};

            always @(posedge clk) begin
                sum_i[16*a +: 16] <= POINT[3] ? partial_i[16:1] - wide_i : partial_i[16:1] + wide_i;
                sum_q[16*a +: 16] <= POINT[1] ? partial_q[16:1] - wide_q : partial_q[16:1] + wide_q;
            end

            // SLICER: ALL 16 SUMS, THEN d(n-1) PICKS ONE
            wire [15:0] value_i = sum_i[16*a +: 16];
            wire [15:0] value_q = sum_q[16*a +: 16];
            assign sliced[4*a+3] = value_i[15];
            assign sliced[4*a+2] = ~qam | (|(value_i[14:10] ^ {5{value_i[15]}}));
            assign sliced[4*a+1] = value_q[15];
            assign sliced[4*a] = ~qam | (|(value_q[14:10] ^ {5{value_q[15]}}));
        end
    endgenerate

    always @(posedge clk) begin
        z_i <= sum_i[16*decision +: 16];
        z_q <= sum_q[16*decision +: 16];
        if (!slicer_valid)
            decision <= 4'd0;
        else if (slicer_training)
            decision <= {preamble[1], 1'b1, preamble[0], 1'b1};
        else
            decision <= sliced[4*decision +: 4];
    end

endmodule
