// Tap registers and their sign-data LMS adaptation.
module eq_adapt #(
    parameter FFE_TAPS = 4,
    parameter TAP_BITS = (FFE_TAPS + 3) * 28
) (
    input  wire                clk,
    input  wire                init,
    input  wire [TAP_BITS-1:0] tap_init,
    input  wire                halve,
    input  wire [3:0]          mu_shift,
    input  wire [9:0]          error_i,
    input  wire [9:0]          error_q,
    input  wire [10:0]         cosine,          // phase of the symbol at the derotator
    input  wire [10:0]         sine,
    input  wire [3:0]          decision,        // newest slicer decision
    input  wire [3:0]          sample_signs,    // {I, Q of x(2n+1), I, Q of x(2n)} at issue
    input  wire                dfe_update,
    input  wire                dfe_has_1,
    input  wire                dfe_has_2,
    input  wire                dfe_has_3,
    input  wire                ffe_update,
    input  wire                ffe_has_1,
    input  wire                ffe_has_2,
    output reg  [TAP_BITS-1:0] taps
);

    localparam SIGN_DEPTH = 13 + (FFE_TAPS - 1) / 2;

    // HISTORIES
    // Each shifts on every pipeline cycle, so a symbol's entries sit at a fixed depth.
    reg [6*14-1:0]         back_trig;
    reg [4*2-1:0]          decision_signs;
    reg [SIGN_DEPTH*4-1:0] data_signs;

    always @(posedge clk) begin
        back_trig <= {back_trig[5*14-1:0], cosine[10:4], sine[10:4]};
        decision_signs <= {decision_signs[3*2-1:0], decision[3], decision[1]};
        data_signs <= {data_signs[(SIGN_DEPTH-1)*4-1:0], sample_signs};
    end

    // ERROR STEP AND BACK-ROTATION PRODUCTS
    wire [6:0] back_cosine = back_trig[5*14+7 +: 7];
    wire [6:0] back_sine = back_trig[5*14 +: 7];
    wire [12:0] gained_i = {error_i, 3'd0};
    wire [12:0] gained_q = {error_q, 3'd0};

    reg [16:0] product_ic;
    reg [16:0] product_qs;
    reg [16:0] product_is;
    reg [16:0] product_qc;

    wire [12:0] error_step_i = $signed(gained_i) >>> mu_shift;
    wire [12:0] error_step_q = $signed(gained_q) >>> mu_shift;

    wire [15:0] dfe_sum = {{3{error_step_i[12]}}, error_step_i} + {{3{error_step_q[12]}}, error_step_q};
    wire [15:0] dfe_difference = {{3{error_step_i[12]}}, error_step_i} - {{3{error_step_q[12]}}, error_step_q};

    always @(posedge clk) begin
        product_ic <= $signed(error_i) * $signed(back_cosine);
        product_qs <= $signed(error_q) * $signed(back_sine);
        product_is <= $signed(error_i) * $signed(back_sine);
        product_qc <= $signed(error_q) * $signed(back_cosine);
    end

    // BACK-ROTATED STEP
    wire [17:0] back_sum_i = {product_ic[16], product_ic} - {product_qs[16], product_qs};
    wire [17:0] back_sum_q = {product_is[16], product_is} + {product_qc[16], product_qc};
    wire [14:0] back_gained_i = {back_sum_i[17:6], 3'd0};
    wire [14:0] back_gained_q = {back_sum_q[17:6], 3'd0};
    wire [14:0] shifted_i = $signed(back_gained_i) >>> mu_shift;
    wire [14:0] shifted_q = $signed(back_gained_q) >>> mu_shift;

    reg [14:0] back_step_i;
    reg [14:0] back_step_q;

    always @(posedge clk) begin
        back_step_i <= shifted_i;
        back_step_q <= shifted_q;
    end

    wire [15:0] ffe_sum = {back_step_i[14], back_step_i} + {back_step_q[14], back_step_q};
    wire [15:0] ffe_difference = {back_step_i[14], back_step_i} - {back_step_q[14], back_step_q};

    // FEEDBACK TAP STEPS AND UPDATES
    // A step is prepared in the cycle before its update, from the signs one entry younger.
    wire [2:0]  dfe_has = {dfe_has_3, dfe_has_2, dfe_has_1};
    wire [TAP_BITS-1:0] next_taps;

    genvar k;
    generate
        for (k = 1; k <= 3; k = k + 1) begin : feedback
            wire [16:0] delta_i;
            wire [16:0] delta_q;

            eq_tap_step step (
                .clk            (clk),
                .step_sum       (dfe_sum),
                .step_difference(dfe_difference),
                .data_i_negative(decision_signs[2*k+1]),
                .data_q_negative(decision_signs[2*k]),
                .delta_i        (delta_i),
                .delta_q        (delta_q)
            );

            eq_tap_update update (
                .enable  (dfe_update & dfe_has[k-1]),
                .tap     (taps[28*(FFE_TAPS+k-1) +: 28]),
                .delta_i (delta_i),
                .delta_q (delta_q),
                .next_tap(next_taps[28*(FFE_TAPS+k-1) +: 28])
            );
        end
    endgenerate

    // FEEDFORWARD TAP STEPS AND UPDATES
    // Tap k multiplied x(2n+1-k), so positions before a pass start hold no data.
    generate
        for (k = 0; k < FFE_TAPS; k = k + 1) begin : feedforward
            wire has_data = (k < 2) | (k < 4 & ffe_has_1) | ffe_has_2;
            wire [3:0] signs = data_signs[4*(12 + k / 2) +: 4];
            wire [16:0] delta_i;
            wire [16:0] delta_q;

            eq_tap_step step (
                .clk            (clk),
                .step_sum       (ffe_sum),
                .step_difference(ffe_difference),
                .data_i_negative(k % 2 == 0 ? signs[3] : signs[1]),
                .data_q_negative(k % 2 == 0 ? signs[2] : signs[0]),
                .delta_i        (delta_i),
                .delta_q        (delta_q)
            );

            eq_tap_update update (
                .enable  (ffe_update & has_data),
                .tap     (taps[28*k +: 28]),
                .delta_i (delta_i),
                .delta_q (delta_q),
                .next_tap(next_taps[28*k +: 28])
            );
        end
    endgenerate

    // HALVING
    // No tap adapts in the first pass, so the halving takes the taps as they stand.
    wire [TAP_BITS-1:0] halved_taps;

    generate
        for (k = 0; k < 2 * (FFE_TAPS + 3); k = k + 1) begin : halving
            assign halved_taps[14*k +: 14] = {taps[14*k+13], taps[14*k+1 +: 13]};
        end
    endgenerate

    always @(posedge clk) begin
        if (init)
            taps <= tap_init;
        else if (halve)
            taps <= halved_taps;
        else
            taps <= next_taps;
    end

endmodule
