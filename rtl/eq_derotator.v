// Two-cycle complex derotation of the feedforward output by the NCO phase.
module eq_derotator (
    input  wire        clk,
    input  wire [12:0] in_i,
    input  wire [12:0] in_q,
    input  wire [10:0] cosine,
    input  wire [10:0] sine,
    output reg  [13:0] out_i,
    output reg  [13:0] out_q
);

    // PRODUCTS
    reg [23:0] i_cosine;
    reg [23:0] q_sine;
    reg [23:0] q_cosine;
    reg [23:0] i_sine;

    always @(posedge clk) begin
        i_cosine <= $signed(in_i) * $signed(cosine);
        q_sine <= $signed(in_q) * $signed(sine);
        q_cosine <= $signed(in_q) * $signed(cosine);
        i_sine <= $signed(in_i) * $signed(sine);
    end

    // SUMS
    // The rotated value stays below 5,800 in magnitude, so bits above 23 are sign copies.
    wire [23:0] sum_i = i_cosine + q_sine;
    wire [23:0] sum_q = q_cosine - i_sine;

    always @(posedge clk) begin
        out_i <= sum_i[23:10];
        out_q <= sum_q[23:10];
    end

endmodule
