// Slicer error and decision-directed phase detector.
module eq_error (
    input  wire        clk,
    input  wire        valid,
    input  wire [15:0] z_i,
    input  wire [15:0] z_q,
    input  wire [3:0]  decision,    // {i negative, i outer, q negative, q outer}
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
    // starting phase does not slow down near 180 degrees.
    wire [18:0] quadrature = $signed(z_q) * $signed(level_i) - $signed(z_i) * $signed(level_q);
    wire [18:0] in_phase = $signed(z_i) * $signed(level_i) + $signed(z_q) * $signed(level_q);

    always @(posedge clk) begin
        if (!valid)
            phase_error <= 19'd0;
        else if (in_phase[18])
            phase_error <= quadrature[18] ? -19'd8192 : 19'd8192;
        else
            phase_error <= quadrature;
    end

endmodule
