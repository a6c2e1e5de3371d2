// Sign-data LMS step of one complex tap: tap minus step times conj(sign of data), saturated.
module eq_tap_update (
    input  wire        enable,
    input  wire [27:0] tap,
    input  wire [15:0] step_sum,          // step_i + step_q
    input  wire [15:0] step_difference,   // step_i - step_q
    input  wire        data_i_negative,
    input  wire        data_q_negative,
    output wire [27:0] next_tap
);

    // Each part moves by the sum or the difference of the step parts, with a sign.
    wire        same = data_i_negative == data_q_negative;
    wire [15:0] delta_i = same ? step_sum : step_difference;
    wire [15:0] delta_q = same ? step_difference : step_sum;
    wire        negate_i = ~data_i_negative;
    wire        negate_q = data_q_negative;

    // The complement's plus one enters below the least significant bit.
    wire [16:0] carried_i = {{2{tap[27]}}, tap[27:14], 1'b1} + {delta_i ^ {16{negate_i}}, negate_i};
    wire [16:0] carried_q = {{2{tap[13]}}, tap[13:0], 1'b1} + {delta_q ^ {16{negate_q}}, negate_q};
    wire [15:0] sum_i = carried_i[16:1];
    wire [15:0] sum_q = carried_q[16:1];

    wire [13:0] saturated_i = (sum_i[15:13] == {3{sum_i[15]}}) ? sum_i[13:0] : {sum_i[15], {13{~sum_i[15]}}};
    wire [13:0] saturated_q = (sum_q[15:13] == {3{sum_q[15]}}) ? sum_q[13:0] : {sum_q[15], {13{~sum_q[15]}}};

    assign next_tap = enable ? {saturated_i, saturated_q} : tap;

endmodule
