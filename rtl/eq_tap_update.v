// Sign-data LMS step of one complex tap: tap minus step times conj(sign of data), saturated.
module eq_tap_update (
    input  wire        enable,
    input  wire [27:0] tap,
    input  wire [14:0] step_i,
    input  wire [14:0] step_q,
    input  wire [14:0] negated_i,
    input  wire [14:0] negated_q,
    input  wire        data_i_negative,
    input  wire        data_q_negative,
    output wire [27:0] next_tap
);

    wire [14:0] term_ii = data_i_negative ? step_i : negated_i;
    wire [14:0] term_qq = data_q_negative ? step_q : negated_q;
    wire [14:0] term_iq = data_i_negative ? step_q : negated_q;
    wire [14:0] term_qi = data_q_negative ? negated_i : step_i;

    wire [15:0] sum_i = {{2{tap[27]}}, tap[27:14]} + {term_ii[14], term_ii} + {term_qq[14], term_qq};
    wire [15:0] sum_q = {{2{tap[13]}}, tap[13:0]} + {term_iq[14], term_iq} + {term_qi[14], term_qi};

    wire [13:0] saturated_i = (sum_i[15:13] == {3{sum_i[15]}}) ? sum_i[13:0] : {sum_i[15], {13{~sum_i[15]}}};
    wire [13:0] saturated_q = (sum_q[15:13] == {3{sum_q[15]}}) ? sum_q[13:0] : {sum_q[15], {13{~sum_q[15]}}};

    assign next_tap = enable ? {saturated_i, saturated_q} : tap;

endmodule
