// Two-cycle cosine and sine of the carrier phase from a first-octant table.
module eq_sincos (
    input  wire        clk,
    input  wire [8:0]  phase,     // top bits of the NCO phase
    output reg  [10:0] cosine,
    output reg  [10:0] sine
);

    // TABLE READ
    wire [5:0] index = phase[5:0] ^ {6{phase[6]}};
    wire [9:0] table_cosine;
    wire [9:0] table_sine;

    eq_sincos_rom rom (
        .index (index),
        .cosine(table_cosine),
        .sine  (table_sine)
    );

    reg [9:0] first_cosine;
    reg [9:0] first_sine;
    reg [2:0] octant;

    always @(posedge clk) begin
        first_cosine <= table_cosine;
        first_sine <= table_sine;
        octant <= phase[8:6];
    end

    // OCTANT SWAP AND SIGNS
    wire swap = octant[0] ^ octant[1];
    wire cosine_negative = octant[1] ^ octant[2];
    wire sine_negative = octant[2];
    wire [10:0] cosine_magnitude = {1'b0, swap ? first_sine : first_cosine};
    wire [10:0] sine_magnitude = {1'b0, swap ? first_cosine : first_sine};

    always @(posedge clk) begin
        cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
        sine <= sine_negative ? -sine_magnitude : sine_magnitude;
    end

endmodule
