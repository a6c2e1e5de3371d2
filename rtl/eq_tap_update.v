// Sign-data LMS update of one complex tap: the tap plus its prepared step, saturated.
module eq_tap_update (
    input  wire        enable,
    input  wire [27:0] tap,
    input  wire [16:0] delta_i,           // step part, complemented when negative, and its carry
    input  wire [16:0] delta_q,
    output wire [27:0] next_tap
);

    // The complement's plus one enters below the least significant bit.
    wire [16:0] carried_i = {{2{tap[27]}}, tap[27:14], 1'b1} + delta_i;
    wire [16:0] carried_q = {{2{tap[13]}}, tap[13:0], 1'b1} + delta_q;
    wire [15:0] sum_i = carried_i[16:1];
    wire [15:0] sum_q = carried_q[16:1];

    wire [13:0] saturated_i = (sum_i[15:13] == {3{sum_i[15]}}) ? sum_i[13:0] : {sum_i[15], {13{~sum_i[15]}}};
    wire [13:0] saturated_q = (sum_q[15:13] == {3{sum_q[15]}}) ? sum_q[13:0] : {sum_q[15], {13{~sum_q[15]}}};

    assign next_tap = enable ? {saturated_i, saturated_q} : tap;

endmodule
