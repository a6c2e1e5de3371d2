// Signed LMS step of one complex tap, registered one cycle ahead of the tap update.
module eq_tap_step (
    input  wire        clk,
    input  wire [15:0] step_sum,          // step_i + step_q
    input  wire [15:0] step_difference,   // step_i - step_q
    input  wire        data_i_negative,
    input  wire        data_q_negative,
    output reg  [16:0] delta_i,           // {part of -step conj(sgn data), complemented, carry}
    output reg  [16:0] delta_q
);

    // Each part moves by the sum or the difference of the step parts, with a sign.
    wire same = data_i_negative == data_q_negative;
    wire negate_i = ~data_i_negative;
    wire negate_q = data_q_negative;

    always @(posedge clk) begin
        delta_i <= {(same ? step_sum : step_difference) ^ {16{negate_i}}, negate_i};
        delta_q <= {(same ? step_difference : step_sum) ^ {16{negate_q}}, negate_q};
    end

endmodule
