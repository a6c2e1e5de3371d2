// Slicer error and decision-directed phase detector.
module eq_error (
    input  wire        clk,
    input  wire        valid,
    input  wire [15:0] z_i,
    input  wire [15:0] z_q,
    input  wire [3:0]  decision,    // {i negative, i outer, q negative, q outer}
    input  wire        loop_open,   // the carrier loop takes no error from this symbol
    output wire [18:0] detector_i,  // Re(z conj d)
    output wire [18:0] detector_q,  // Im(z conj d)
    output reg  [9:0]  error_i,
    output reg  [9:0]  error_q,
    output reg  [18:0] phase_error
);

    wire [2:0] level_i = {decision[3], decision[3] ^ decision[2], 1'b1};
    wire [2:0] level_q = {decision[1], decision[1] ^ decision[0], 1'b1};

    // ERROR
    wire [16:0] full_error_i = {z_i[15], z_i} - {{5{level_i[2]}}, level_i, 9'd0};
    wire [16:0] full_error_q = {z_q[15], z_q} - {{5{level_q[2]}}, level_q, 9'd0};

    always @(posedge clk) begin
        if (full_error_i[16:9] != {8{full_error_i[16]}})
            error_i <= {full_error_i[16], {9{~full_error_i[16]}}};
        else
            error_i <= full_error_i[9:0];
        if (full_error_q[16:9] != {8{full_error_q[16]}})
            error_q <= {full_error_q[16], {9{~full_error_q[16]}}};
        else
            error_q <= full_error_q[9:0];
    end

    // PHASE DETECTOR
    // Beyond 90 degrees the detector holds its limit, so pull-in from a large
    // starting phase does not slow down near 180 degrees. Each product with a level is
    // z or 3 z, added as its complement plus one when the level is negative.
    wire [17:0] single_i = {{2{z_i[15]}}, z_i};
    wire [17:0] single_q = {{2{z_q[15]}}, z_q};
    wire [17:0] triple_i = single_i + {single_i[16:0], 1'b0};
    wire [17:0] triple_q = single_q + {single_q[16:0], 1'b0};
    wire [18:0] q_by_i = {decision[2] ? triple_q[17] : single_q[17], decision[2] ? triple_q : single_q};
    wire [18:0] i_by_q = {decision[0] ? triple_i[17] : single_i[17], decision[0] ? triple_i : single_i};
    wire [18:0] i_by_i = {decision[2] ? triple_i[17] : single_i[17], decision[2] ? triple_i : single_i};
    wire [18:0] q_by_q = {decision[0] ? triple_q[17] : single_q[17], decision[0] ? triple_q : single_q};
    wire        negate_qi = decision[3];
    wire        negate_iq = ~decision[1];
    wire        negate_ii = decision[3];
    wire        negate_qq = decision[1];
    wire [18:0] quadrature = (q_by_i ^ {19{negate_qi}}) + (i_by_q ^ {19{negate_iq}})
        + {18'd0, negate_qi} + {18'd0, negate_iq};
    wire [18:0] in_phase = (i_by_i ^ {19{negate_ii}}) + (q_by_q ^ {19{negate_qq}})
        + {18'd0, negate_ii} + {18'd0, negate_qq};

    assign detector_i = in_phase;
    assign detector_q = quadrature;

    always @(posedge clk) begin
        if (!valid || loop_open)
            phase_error <= 19'd0;
        else if (in_phase[18])
            phase_error <= quadrature[18] ? -19'd8192 : 19'd8192;
        else
            phase_error <= quadrature;
    end

endmodule
