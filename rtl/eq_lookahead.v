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
    // The decision's two product indexes are kept one-hot beside it, so that the selection
    // of b2 d(n-2) is a single AND-OR level.
    reg  [7:0]  select_i;
    reg  [7:0]  select_q;
    wire [8*14-1:0] chosen_i;
    wire [8*14-1:0] chosen_q;

    assign chosen_i[13:0] = k2[13:0] & {14{select_i[0]}};
    assign chosen_q[13:0] = k2[13:0] & {14{select_q[0]}};

    genvar j;
    generate
        for (j = 1; j < 8; j = j + 1) begin : choose
            assign chosen_i[14*j +: 14] = chosen_i[14*(j-1) +: 14] | k2[14*j +: 14] & {14{select_i[j]}};
            assign chosen_q[14*j +: 14] = chosen_q[14*(j-1) +: 14] | k2[14*j +: 14] & {14{select_q[j]}};
        end
    endgenerate

    wire [13:0] b2_i = chosen_i[14*7 +: 14];
    wire [13:0] b2_q = chosen_q[14*7 +: 14];

    // The three terms of each sum are added in carry-save form, so that d(n-2) reaches the
    // one carry-propagate adder through a single full-adder level. The complement's plus one
    // of b2 d(n-2) fills the free carry position, and that of a negative b1 a enters below the
    // least significant bit.
    wire [15:0] b2_term_i = {{2{b2_i[13]}}, b2_i} ^ {16{decision[3]}};
    wire [15:0] b2_term_q = {{2{b2_q[13]}}, b2_q} ^ {16{decision[1]}};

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
            wire [15:0] wide_i = {{2{term_i[13]}}, term_i} ^ {16{POINT[3]}};
            wire [15:0] wide_q = {{2{term_q[13]}}, term_q} ^ {16{POINT[1]}};
            wire [15:0] save_i = common_i ^ b2_term_i ^ wide_i;
            wire [15:0] save_q = common_q ^ b2_term_q ^ wide_q;
            wire [15:0] carry_i = {common_i[14:0] & b2_term_i[14:0] | common_i[14:0] & wide_i[14:0]
                                   | b2_term_i[14:0] & wide_i[14:0], decision[3]};
            wire [15:0] carry_q = {common_q[14:0] & b2_term_q[14:0] | common_q[14:0] & wide_q[14:0]
                                   | b2_term_q[14:0] & wide_q[14:0], decision[1]};
            wire [16:0] total_i = {save_i, 1'b1} + {carry_i, POINT[3]};
            wire [16:0] total_q = {save_q, 1'b1} + {carry_q, POINT[1]};

            always @(posedge clk) begin
                sum_i[16*a +: 16] <= total_i[16:1];
                sum_q[16*a +: 16] <= total_q[16:1];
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

    reg [3:0] next_decision;

    always @(*) begin
        if (!slicer_valid)
            next_decision = 4'd0;
        else if (slicer_training)
            next_decision = {preamble[1], 1'b1, preamble[0], 1'b1};
        else
            next_decision = sliced[4*decision +: 4];
    end

    always @(posedge clk) begin
        z_i <= sum_i[16*decision +: 16];
        z_q <= sum_q[16*decision +: 16];
        decision <= next_decision;
        select_i <= 8'd1 << in_phase_index(next_decision);
        select_q <= 8'd1 << quadrature_index(next_decision);
    end

endmodule
