// One-hot AND-OR selector.
module bw_select #(
    parameter WIDTH = 32,
    parameter COUNT = 8
) (
    input  wire [COUNT-1:0]       select,
    input  wire [WIDTH*COUNT-1:0] data,     // word n at [WIDTH*n+WIDTH-1:WIDTH*n]
    output wire [WIDTH-1:0]       out
);

    genvar j;
    genvar n;

    generate
        for (j = 0; j < WIDTH; j = j + 1) begin : slice
            wire [COUNT-1:0] column;

            for (n = 0; n < COUNT; n = n + 1) begin : word
                assign column[n] = data[WIDTH*n + j];
            end

            assign out[j] = |(column & select);
        end
    endgenerate

endmodule
