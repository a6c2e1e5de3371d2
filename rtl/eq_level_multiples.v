// One feedback tap part times +1, +3, -1 and -3.
module eq_level_multiples (
    input  wire [10:0] tap,
    output wire [51:0] multiples
);

    wire [12:0] single = {{2{tap[10]}}, tap};
    wire [12:0] triple = single + {single[11:0], 1'b0};

    assign multiples = {-triple, -single, triple, single};

endmodule
