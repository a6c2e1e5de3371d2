// Radix-2 decimation-in-frequency butterfly on a packed word {x[i+64], x[i]}, three cycles deep.
module fe_butterfly (
    input  wire        clk,
    input  wire        scaled,           // this pass halves its outputs
    input  wire [5:0]  exponent,         // twiddle exponent, one cycle ahead of word
    input  wire [63:0] word,
    output reg  [31:0] sum_out,          // {re, im} of y[2i]
    output reg  [31:0] difference_out    // {re, im} of y[2i+1]
);

    // TWIDDLE
    // W^e = exp(-j 2 pi e / 128) from the quarter-wave table; the top half is -j times the bottom half.
    reg  [5:0]  twiddle_exponent;
    wire [12:0] cosine_near;
    wire [12:0] cosine_far;

    always @(posedge clk) begin
        twiddle_exponent <= exponent;
    end

    fe_twiddle_rom near (
        .index({1'b0, twiddle_exponent[4:0]}),
        .value(cosine_near)
    );

    fe_twiddle_rom far (
        .index(6'd32 - {1'b0, twiddle_exponent[4:0]}),
        .value(cosine_far)
    );

    // ADD AND SUBTRACT
    reg [16:0] sum_re;
    reg [16:0] sum_im;
    reg [16:0] diff_re;
    reg [16:0] diff_im;
    reg [13:0] w_re;
    reg [13:0] w_im;

    always @(posedge clk) begin
        sum_re <= $signed(word[31:16]) + $signed(word[63:48]);
        sum_im <= $signed(word[15:0]) + $signed(word[47:32]);
        diff_re <= $signed(word[31:16]) - $signed(word[63:48]);
        diff_im <= $signed(word[15:0]) - $signed(word[47:32]);
        if (twiddle_exponent[5]) begin
            w_re <= 14'd0 - {1'b0, cosine_far};
            w_im <= 14'd0 - {1'b0, cosine_near};
        end else begin
            w_re <= {1'b0, cosine_near};
            w_im <= 14'd0 - {1'b0, cosine_far};
        end
    end

    // TWIDDLE PRODUCTS
    // The rounding constant rides in the rr and ri products, so the combine is one add.
    reg        scaled_product;
    reg        scaled_combine;
    reg [16:0] held_sum_re;
    reg [16:0] held_sum_im;
    reg [28:0] rr;
    reg [28:0] ii;
    reg [28:0] ri;
    reg [28:0] ir;
    wire [28:0] half = scaled_product ? 29'h1000 : 29'h0800;

    always @(posedge clk) begin
        scaled_product <= scaled;
        scaled_combine <= scaled_product;
        held_sum_re <= sum_re;
        held_sum_im <= sum_im;
        rr <= $signed(diff_re) * $signed(w_re) + $signed(half);
        ii <= $signed(diff_im) * $signed(w_im);
        ri <= $signed(diff_re) * $signed(w_im) + $signed(half);
        ir <= $signed(diff_im) * $signed(w_re);
    end

    // COMBINE AND ROUND
    wire [28:0] product_re = rr - ii;
    wire [28:0] product_im = ri + ir;
    wire [16:0] sum_round_re = held_sum_re + 17'd1;
    wire [16:0] sum_round_im = held_sum_im + 17'd1;

    always @(posedge clk) begin
        if (scaled_combine) begin
            sum_out <= {sum_round_re[16:1], sum_round_im[16:1]};
            difference_out <= {product_re[28:13], product_im[28:13]};
        end else begin
            sum_out <= {held_sum_re[15:0], held_sum_im[15:0]};
            difference_out <= {product_re[27:12], product_im[27:12]};
        end
    end

endmodule
