// Carrier loop filter and NCO phase accumulator.
module eq_loop (
    input  wire        clk,
    input  wire        init,
    input  wire        wrap,          // first symbol of the second preamble pass is issued
    input  wire        integrating,
    input  wire [18:0] phase_error,
    input  wire [15:0] freq,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    output wire [8:0]  table_phase
);

    wire [23:0] frequency_base = {freq, 8'd0};
    wire [27:0] gained = {phase_error, 9'd0};
    wire [27:0] proportional = $signed(gained) >>> kp_shift;
    wire [27:0] increment = $signed(gained) >>> ki_shift;

    // PI FILTER
    // The integrator register holds the frequency word plus the integral, which leaves the
    // step a single adder after the shift.
    reg [23:0] integrator;
    reg [23:0] step;

    always @(posedge clk) begin
        if (init) begin
            integrator <= frequency_base;
            step <= frequency_base;
        end else begin
            if (integrating)
                integrator <= integrator + increment[23:0];
            step <= integrator + proportional[23:0];
        end
    end

    // NCO
    // At the wrap the phase steps back by 64 frequency words, so the second pass
    // sees the preamble at the phase of the first.
    reg [23:0] phase;

    always @(posedge clk) begin
        if (init)
            phase <= 24'd0;
        else if (wrap)
            phase <= phase + step - {freq[9:0], 14'd0};
        else
            phase <= phase + step;
    end

    assign table_phase = phase[23:15];

endmodule
