// Half-symbol-spaced feedforward filter of the equalizer.
module eq_ffe #(
    parameter FFE_TAPS = 4
) (
    input  wire                   clk,
    input  wire                   issue,
    input  wire                   restart,       // first symbol of a pass: older samples are zero
    input  wire                   init,
    input  wire                   measure,       // the window holds a first-pass symbol
    input  wire                   scale,         // the symbol at the sum stage takes the level's shift
    output wire [1:0]             level,         // sum shift from the second pass on, minus 5
    input  wire [21:0]            late_sample,   // x(2n+1) as {I[10:0], Q[10:0]}
    input  wire [21:0]            early_sample,  // x(2n)
    input  wire [FFE_TAPS*28-1:0] taps,
    output reg  [12:0]            out_i,
    output reg  [12:0]            out_q
);

    // SAMPLE WINDOW
    reg [FFE_TAPS*22-1:0] window;

    always @(posedge clk) begin
        if (issue) begin
            window[21:0] <= late_sample;
            window[43:22] <= early_sample;
        end
    end

    genvar k;
    generate
        for (k = 2; k < FFE_TAPS; k = k + 1) begin : older
            always @(posedge clk) begin
                if (issue)
                    window[22*k +: 22] <= restart ? 22'd0 : window[22*(k-2) +: 22];
            end
        end
    endgenerate

    // INPUT LEVEL
    // The first pass sums max + min / 2 of the axis magnitudes of the on-time samples of
    // symbols 0 to 15. The sum measures the input alone, so the shift does not depend on
    // the taps that the terminal has stored. It is about 5,300 at the nominal input.
    wire [10:0] on_time_i = window[43:33];
    wire [10:0] on_time_q = window[32:22];
    wire [10:0] size_i = on_time_i[10] ? -on_time_i : on_time_i;
    wire [10:0] size_q = on_time_q[10] ? -on_time_q : on_time_q;
    wire        i_larger = size_i >= size_q;
    wire [10:0] larger = i_larger ? size_i : size_q;
    wire [10:0] smaller = i_larger ? size_q : size_i;
    reg  [14:0] level_sum;
    reg  [4:0]  level_count;

    always @(posedge clk) begin
        if (init) begin
            level_sum <= 15'd0;
            level_count <= 5'd0;
        end else if (measure && !level_count[4]) begin
            level_sum <= level_sum + {4'd0, larger} + {5'd0, smaller[10:1]};
            level_count <= level_count + 5'd1;
        end
    end

    assign level = {1'b0, level_sum[14:7] >= 8'd11} + {1'b0, level_sum[14:7] >= 8'd22}
                 + {1'b0, level_sum[14:7] >= 8'd44};

    wire [1:0] shift = scale ? level : 2'd2;     // sum shift minus 5

    // PARTIAL PRODUCTS AND TAP TERMS
    // Each sample is split into its signed upper 6 bits and unsigned lower 5 bits. The
    // partial products are registered, and the next cycle adds them into the tap's term.
    reg [FFE_TAPS*24-1:0] term_i;
    reg [FFE_TAPS*24-1:0] term_q;

    generate
        for (k = 0; k < FFE_TAPS; k = k + 1) begin : tap
            wire [11:0] tap_i = taps[28*k+27 -: 12];
            wire [11:0] tap_q = taps[28*k+13 -: 12];
            wire [10:0] x_i = window[22*k+21 -: 11];
            wire [10:0] x_q = window[22*k+10 -: 11];

            reg [17:0] high_ii;
            reg [17:0] high_qq;
            reg [17:0] high_iq;
            reg [17:0] high_qi;
            reg [16:0] low_ii;
            reg [16:0] low_qq;
            reg [16:0] low_iq;
            reg [16:0] low_qi;

            always @(posedge clk) begin
                high_ii <= $signed(tap_i) * $signed(x_i[10:5]);
                high_qq <= $signed(tap_q) * $signed(x_q[10:5]);
                high_iq <= $signed(tap_i) * $signed(x_q[10:5]);
                high_qi <= $signed(tap_q) * $signed(x_i[10:5]);
                low_ii <= $signed(tap_i) * $signed({1'b0, x_i[4:0]});
                low_qq <= $signed(tap_q) * $signed({1'b0, x_q[4:0]});
                low_iq <= $signed(tap_i) * $signed({1'b0, x_q[4:0]});
                low_qi <= $signed(tap_q) * $signed({1'b0, x_i[4:0]});
            end

            always @(posedge clk) begin
                term_i[24*k +: 24] <= {high_ii[17], high_ii, 5'd0} + {{7{low_ii[16]}}, low_ii}
                    - {high_qq[17], high_qq, 5'd0} - {{7{low_qq[16]}}, low_qq};
                term_q[24*k +: 24] <= {high_iq[17], high_iq, 5'd0} + {{7{low_iq[16]}}, low_iq}
                    + {high_qi[17], high_qi, 5'd0} + {{7{low_qi[16]}}, low_qi};
            end
        end
    endgenerate

    // HALF SUMS
    // The taps are summed in two halves, the early taps and the late ones, so that no
    // cycle adds more than three tap terms per part.
    localparam EARLY = (FFE_TAPS + 1) / 2;

    wire [(FFE_TAPS+1)*26-1:0] partial_i;
    wire [(FFE_TAPS+1)*26-1:0] partial_q;

    assign partial_i[25:0] = 26'd0;
    assign partial_q[25:0] = 26'd0;

    generate
        for (k = 0; k < FFE_TAPS; k = k + 1) begin : accumulate
            wire [25:0] base_i = (k == EARLY) ? 26'd0 : partial_i[26*k +: 26];
            wire [25:0] base_q = (k == EARLY) ? 26'd0 : partial_q[26*k +: 26];
            assign partial_i[26*(k+1) +: 26] = base_i + {{2{term_i[24*k+23]}}, term_i[24*k +: 24]};
            assign partial_q[26*(k+1) +: 26] = base_q + {{2{term_q[24*k+23]}}, term_q[24*k +: 24]};
        end
    endgenerate

    reg [25:0] early_i;
    reg [25:0] early_q;
    reg [25:0] late_i;
    reg [25:0] late_q;

    always @(posedge clk) begin
        early_i <= partial_i[26*EARLY +: 26];
        early_q <= partial_q[26*EARLY +: 26];
        late_i <= partial_i[26*FFE_TAPS +: 26];
        late_q <= partial_q[26*FFE_TAPS +: 26];
    end

    // SUM, SCALE AND SATURATE
    wire [26:0] sum_i = {early_i[25], early_i} + {late_i[25], late_i};
    wire [26:0] sum_q = {early_q[25], early_q} + {late_q[25], late_q};

    reg [21:0] scaled_i;
    reg [21:0] scaled_q;

    always @(*) begin
        case (shift)
            2'd0: begin
                scaled_i = sum_i[26:5];
                scaled_q = sum_q[26:5];
            end
            2'd1: begin
                scaled_i = {sum_i[26], sum_i[26:6]};
                scaled_q = {sum_q[26], sum_q[26:6]};
            end
            2'd2: begin
                scaled_i = {{2{sum_i[26]}}, sum_i[26:7]};
                scaled_q = {{2{sum_q[26]}}, sum_q[26:7]};
            end
            default: begin
                scaled_i = {{3{sum_i[26]}}, sum_i[26:8]};
                scaled_q = {{3{sum_q[26]}}, sum_q[26:8]};
            end
        endcase
    end

    always @(posedge clk) begin
        if (scaled_i[21:12] != {10{scaled_i[21]}})
            out_i <= {scaled_i[21], {12{~scaled_i[21]}}};
        else
            out_i <= scaled_i[12:0];
        if (scaled_q[21:12] != {10{scaled_q[21]}})
            out_q <= {scaled_q[21], {12{~scaled_q[21]}}};
        else
            out_q <= scaled_q[12:0];
    end

endmodule
