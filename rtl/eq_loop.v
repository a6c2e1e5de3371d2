// Carrier loop filter, NCO phase accumulator and first-pass phase acquisition.
module eq_loop (
    input  wire        clk,
    input  wire        init,
    input  wire        wrap,          // first symbol of the second preamble pass is issued
    input  wire        integrating,
    input  wire [18:0] phase_error,
    input  wire [18:0] detector_i,    // Re(z conj d) at the error stage
    input  wire [18:0] detector_q,    // Im(z conj d) at the error stage
    input  wire [15:0] freq,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [1:0]  level,         // sum shift from the second pass on, minus 5
    output wire        loop_open,     // the error stage's symbol was derotated before the jump
    output wire        halve,         // the stored taps are halved at the jump
    output wire [8:0]  table_phase
);

    // ACQUISITION SCHEDULE
    // Enabled cycles from the first issue. The error stage holds first-pass symbols 0 to 15
    // in cycles 10 to 25; their z conj(d) is summed. Cycle 26 turns the sum by a quarter
    // towards the positive real axis, cycles 27 to 34 measure its angle by shift-and-add
    // rotation, and in cycle 35 the NCO phase takes the angle. The table reads the phase
    // in stage 3, so symbols from 33 on are derotated after the jump; their errors reach
    // the error stage from cycle 43, and the loop stays open until then.
    localparam [5:0] SUM_FIRST = 6'd10;
    localparam [5:0] QUARTER = 6'd26;
    localparam [5:0] JUMP = 6'd35;
    localparam [5:0] CLOSE = 6'd43;

    reg [5:0] cycle;

    always @(posedge clk) begin
        if (init)
            cycle <= 6'd0;
        else if (cycle != 6'd63)
            cycle <= cycle + 6'd1;
    end

    assign loop_open = cycle < CLOSE;

    // ANGLE OF THE SUM
    // The sum of 16 products of 19 bits fits 23 bits, and the rotation's growth of 1.65
    // times its length fits 24. The angle counts 2^16 to the turn. Each part has one
    // adder, which sums, turns (0 plus or minus the other part) and rotates.
    reg  [23:0] sum_i;
    reg  [23:0] sum_q;
    reg  [15:0] angle;
    wire [5:0]  step_index = cycle - (QUARTER + 6'd1);
    wire [23:0] shifted_i = $signed(sum_i) >>> step_index[2:0];
    wire [23:0] shifted_q = $signed(sum_q) >>> step_index[2:0];
    wire        above = ~sum_q[23] & (sum_q != 24'd0);
    wire        summing = cycle >= SUM_FIRST && cycle < QUARTER;
    wire        turning = cycle == QUARTER;
    wire        rotating = cycle > QUARTER && cycle < JUMP;
    reg  [15:0] arctangent;

    always @(*) begin
        case (step_index[2:0])
            3'd0: arctangent = 16'd8192;
            3'd1: arctangent = 16'd4836;
            3'd2: arctangent = 16'd2555;
            3'd3: arctangent = 16'd1297;
            3'd4: arctangent = 16'd651;
            3'd5: arctangent = 16'd326;
            3'd6: arctangent = 16'd163;
            default: arctangent = 16'd81;
        endcase
    end

    wire [23:0] base_i = turning ? 24'd0 : sum_i;
    wire [23:0] base_q = turning ? 24'd0 : sum_q;
    wire [23:0] term_i = summing ? {{5{detector_i[18]}}, detector_i} : turning ? sum_q : shifted_q;
    wire [23:0] term_q = summing ? {{5{detector_q[18]}}, detector_q} : turning ? sum_i : shifted_i;
    wire        negate_i = ~summing & ~above;
    wire        negate_q = ~summing & above;
    wire [23:0] next_i = base_i + (term_i ^ {24{negate_i}}) + {23'd0, negate_i};
    wire [23:0] next_q = base_q + (term_q ^ {24{negate_q}}) + {23'd0, negate_q};
    wire [15:0] angle_base = turning ? 16'd0 : angle;
    wire [15:0] angle_term = turning ? 16'h4000 : arctangent;
    wire [15:0] next_angle = angle_base + (angle_term ^ {16{~above}}) + {15'd0, ~above};

    always @(posedge clk) begin
        if (init) begin
            sum_i <= 24'd0;
            sum_q <= 24'd0;
            angle <= 16'd0;
        end else if (summing || turning || rotating) begin
            sum_i <= next_i;
            sum_q <= next_q;
            if (!summing)
                angle <= next_angle;
        end
    end

    // TAP HALVING
    // The rotated sum went through the stored taps at the shift of 7, and it is 242,840
    // with z on the nominal points. Taps that would start the second pass 1.42 times or
    // more above the nominal output at the chosen shift are halved at the jump.
    reg [10:0] sum_scaled;

    always @(*) begin
        case (level)
            2'd0: sum_scaled = sum_i[22:12];
            2'd1: sum_scaled = {1'b0, sum_i[22:13]};
            2'd2: sum_scaled = {2'd0, sum_i[22:14]};
            default: sum_scaled = {3'd0, sum_i[22:15]};
        endcase
    end

    assign halve = cycle == JUMP & ~sum_i[23] & (sum_scaled >= 11'd21);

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
    // sees the preamble at the phase of the first. At the jump it takes the angle.
    reg  [23:0] phase;
    wire [23:0] adjust = wrap ? -{freq[9:0], 14'd0}
                       : cycle == JUMP ? {angle, 8'd0} : 24'd0;

    always @(posedge clk) begin
        if (init)
            phase <= 24'd0;
        else
            phase <= phase + step + adjust;
    end

    assign table_phase = phase[23:15];

endmodule
