// One feedback tap times the 16QAM levels: the eight values that, with a sign, give every point's product.
module eq_point_products (
    input  wire [10:0]  tap_i,
    input  wire [10:0]  tap_q,
    output wire [111:0] values      // value {sum, u outer, v outer}: tap_i u -+ tap_q v, u and v 1 or 3
);

    wire [13:0] single_i = {{3{tap_i[10]}}, tap_i};
    wire [13:0] single_q = {{3{tap_q[10]}}, tap_q};
    wire [13:0] triple_i = single_i + {single_i[12:0], 1'b0};
    wire [13:0] triple_q = single_q + {single_q[12:0], 1'b0};

    assign values[14*0 +: 14] = single_i - single_q;
    assign values[14*1 +: 14] = single_i - triple_q;
    assign values[14*2 +: 14] = triple_i - single_q;
    assign values[14*3 +: 14] = triple_i - triple_q;
    assign values[14*4 +: 14] = single_i + single_q;
    assign values[14*5 +: 14] = single_i + triple_q;
    assign values[14*6 +: 14] = triple_i + single_q;
    assign values[14*7 +: 14] = triple_i + triple_q;

endmodule
