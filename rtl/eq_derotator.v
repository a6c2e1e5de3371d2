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

    // PARTIAL PRODUCTS
    // The sine and cosine are split into their signed upper 6 bits and unsigned lower 5 bits,
    // so that each cycle of the carrier loop holds half of the multiplication.
    reg [18:0] high_ic;
    reg [18:0] high_qs;
    reg [18:0] high_qc;
    reg [18:0] high_is;
    reg [17:0] low_ic;
    reg [17:0] low_qs;
    reg [17:0] low_qc;
    reg [17:0] low_is;

    always @(posedge clk) begin
        high_ic <= $signed(in_i) * $signed(cosine[10:5]);
        high_qs <= $signed(in_q) * $signed(sine[10:5]);
        high_qc <= $signed(in_q) * $signed(cosine[10:5]);
        high_is <= $signed(in_i) * $signed(sine[10:5]);
        low_ic <= $signed(in_i) * $signed({1'b0, cosine[4:0]});
        low_qs <= $signed(in_q) * $signed({1'b0, sine[4:0]});
        low_qc <= $signed(in_q) * $signed({1'b0, cosine[4:0]});
        low_is <= $signed(in_i) * $signed({1'b0, sine[4:0]});
    end

    // SUMS
    // The rotated value stays below 5,800 in magnitude, so bits above 23 are sign copies.
    wire [23:0] sum_i = {high_ic, 5'd0} + {{6{low_ic[17]}}, low_ic}
        + {high_qs, 5'd0} + {{6{low_qs[17]}}, low_qs};
    wire [23:0] sum_q = {high_qc, 5'd0} + {{6{low_qc[17]}}, low_qc}
        - {high_is, 5'd0} - {{6{low_is[17]}}, low_is};

    always @(posedge clk) begin
        out_i <= sum_i[23:10];
        out_q <= sum_q[23:10];
    end

endmodule
