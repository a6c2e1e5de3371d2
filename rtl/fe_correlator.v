// Four complex multiply-accumulates per cycle forming lags 2d and 2d+1 of the stripped preamble.
module fe_correlator (
    input  wire        clk,
    input  wire [3:0]  scale,          // block shift of the stored samples
    input  wire        read_valid,     // RAM words below are valid this cycle
    input  wire        step_valid,
    input  wire        step_first,
    input  wire        step_last,
    input  wire [3:0]  step_sweep,
    input  wire [63:0] x_word,         // samples 2a, 2a+1
    input  wire [63:0] y_word,         // samples 2a+2d+2, 2a+2d+3
    output reg         lag_valid,
    output reg  [3:0]  lag_sweep,
    output reg  [17:0] even_re,
    output reg  [17:0] even_im,
    output reg  [17:0] odd_re,
    output reg  [17:0] odd_im
);

    // BLOCK-SCALED OPERANDS
    // Each component becomes 2 (c >> scale) + 1, which is odd and centred, so truncation adds no bias.
    wire [4:0] x0_re_shift = $signed(x_word[31:16]) >>> scale;
    wire [4:0] x0_im_shift = $signed(x_word[15:0]) >>> scale;
    wire [4:0] x1_re_shift = $signed(x_word[63:48]) >>> scale;
    wire [4:0] x1_im_shift = $signed(x_word[47:32]) >>> scale;
    wire [4:0] y0_re_shift = $signed(y_word[31:16]) >>> scale;
    wire [4:0] y0_im_shift = $signed(y_word[15:0]) >>> scale;
    wire [4:0] y1_re_shift = $signed(y_word[63:48]) >>> scale;
    wire [4:0] y1_im_shift = $signed(y_word[47:32]) >>> scale;

    // Bit 0 of every operand is the constant 1 and is not stored. Held in a
    // register without reset it started unknown, which synthesis folded to 1
    // and the rtl check then could not pair with the RTL register.
    reg [5:1] x0_re;
    reg [5:1] x0_im;
    reg [5:1] x1_re;
    reg [5:1] x1_im;
    reg [5:1] y0_re;                   // current Y word
    reg [5:1] y0_im;
    reg [5:1] y1_re;
    reg [5:1] y1_im;
    reg [5:1] yp0_re;                  // previous Y word
    reg [5:1] yp0_im;
    reg [5:1] yp1_re;
    reg [5:1] yp1_im;

    always @(posedge clk) begin
        if (read_valid) begin
            x0_re <= x0_re_shift;
            x0_im <= x0_im_shift;
            x1_re <= x1_re_shift;
            x1_im <= x1_im_shift;
            y0_re <= y0_re_shift;
            y0_im <= y0_im_shift;
            y1_re <= y1_re_shift;
            y1_im <= y1_im_shift;
            yp0_re <= y0_re;
            yp0_im <= y0_im;
            yp1_re <= y1_re;
            yp1_im <= y1_im;
        end
    end

    // STEP TAGS
    reg        operand_valid;
    reg        operand_first;
    reg        operand_last;
    reg [3:0]  operand_sweep;
    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg [3:0]  product_sweep;
    reg        sum_last;
    reg [3:0]  sum_sweep;

    always @(posedge clk) begin
        operand_valid <= step_valid;
        operand_first <= step_first;
        operand_last <= step_last;
        operand_sweep <= step_sweep;
        product_valid <= operand_valid;
        product_first <= operand_first;
        product_last <= operand_last;
        product_sweep <= operand_sweep;
        sum_last <= product_valid & product_last;
        sum_sweep <= product_sweep;
    end

    // ODD OPERANDS
    wire [5:0] x0_re_odd = {x0_re, 1'b1};
    wire [5:0] x0_im_odd = {x0_im, 1'b1};
    wire [5:0] x1_re_odd = {x1_re, 1'b1};
    wire [5:0] x1_im_odd = {x1_im, 1'b1};
    wire [5:0] y0_re_odd = {y0_re, 1'b1};
    wire [5:0] y0_im_odd = {y0_im, 1'b1};
    wire [5:0] y1_re_odd = {y1_re, 1'b1};
    wire [5:0] y1_im_odd = {y1_im, 1'b1};
    wire [5:0] yp0_re_odd = {yp0_re, 1'b1};
    wire [5:0] yp0_im_odd = {yp0_im, 1'b1};
    wire [5:0] yp1_re_odd = {yp1_re, 1'b1};
    wire [5:0] yp1_im_odd = {yp1_im, 1'b1};

    // PRODUCTS Y CONJ(X)
    reg [11:0] p0_re;
    reg [11:0] p0_im;
    reg [11:0] p1_re;
    reg [11:0] p1_im;
    reg [11:0] p2_re;
    reg [11:0] p2_im;
    reg [11:0] p3_re;
    reg [11:0] p3_im;

    always @(posedge clk) begin
        p0_re <= $signed(yp0_re_odd) * $signed(x0_re_odd) + $signed(yp0_im_odd) * $signed(x0_im_odd);
        p0_im <= $signed(yp0_im_odd) * $signed(x0_re_odd) - $signed(yp0_re_odd) * $signed(x0_im_odd);
        p1_re <= $signed(yp1_re_odd) * $signed(x1_re_odd) + $signed(yp1_im_odd) * $signed(x1_im_odd);
        p1_im <= $signed(yp1_im_odd) * $signed(x1_re_odd) - $signed(yp1_re_odd) * $signed(x1_im_odd);
        p2_re <= $signed(yp1_re_odd) * $signed(x0_re_odd) + $signed(yp1_im_odd) * $signed(x0_im_odd);
        p2_im <= $signed(yp1_im_odd) * $signed(x0_re_odd) - $signed(yp1_re_odd) * $signed(x0_im_odd);
        p3_re <= $signed(y0_re_odd) * $signed(x1_re_odd) + $signed(y0_im_odd) * $signed(x1_im_odd);
        p3_im <= $signed(y0_im_odd) * $signed(x1_re_odd) - $signed(y0_re_odd) * $signed(x1_im_odd);
    end

    // ACCUMULATORS
    // The last step of a sweep reads past sample 63, so its fourth product is dropped.
    reg  [17:0] even_re_sum;
    reg  [17:0] even_im_sum;
    reg  [17:0] odd_re_sum;
    reg  [17:0] odd_im_sum;

    wire [17:0] even_re_base = product_first ? 18'd0 : even_re_sum;
    wire [17:0] even_im_base = product_first ? 18'd0 : even_im_sum;
    wire [17:0] odd_re_base = product_first ? 18'd0 : odd_re_sum;
    wire [17:0] odd_im_base = product_first ? 18'd0 : odd_im_sum;
    wire [11:0] p3_re_used = product_last ? 12'd0 : p3_re;
    wire [11:0] p3_im_used = product_last ? 12'd0 : p3_im;

    always @(posedge clk) begin
        if (product_valid) begin
            even_re_sum <= $signed(even_re_base) + $signed(p0_re) + $signed(p1_re);
            even_im_sum <= $signed(even_im_base) + $signed(p0_im) + $signed(p1_im);
            odd_re_sum <= $signed(odd_re_base) + $signed(p2_re) + $signed(p3_re_used);
            odd_im_sum <= $signed(odd_im_base) + $signed(p2_im) + $signed(p3_im_used);
        end
    end

    // FINISHED LAG PAIR
    always @(posedge clk) begin
        lag_valid <= sum_last;
        if (sum_last) begin
            lag_sweep <= sum_sweep;
            even_re <= even_re_sum;
            even_im <= even_im_sum;
            odd_re <= odd_re_sum;
            odd_im <= odd_im_sum;
        end
    end

endmodule
