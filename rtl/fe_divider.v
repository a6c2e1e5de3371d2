// Restoring divider giving floor(512 n / d) for n <= d, one quotient bit per cycle.
module fe_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] numerator,
    input  wire [16:0] denominator,
    output reg         done,
    output reg  [9:0]  quotient
);

    reg        active;
    reg        first;
    reg [3:0]  count;
    reg [17:0] remainder;
    reg [16:0] divisor;

    // A zero denominator comes with a zero numerator, so a divisor of 1 gives the wanted zero.
    wire [17:0] trial = first ? remainder : {remainder[16:0], 1'b0};
    wire [18:0] reduced = {1'b0, trial} - {2'd0, divisor};
    wire        fits = !reduced[18];

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= active && count == 4'd9;
            if (start)
                active <= 1'b1;
            else if (active && count == 4'd9)
                active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            first <= 1'b1;
            count <= 4'd0;
            remainder <= {2'd0, numerator};
            divisor <= (denominator == 17'd0) ? 17'd1 : denominator;
        end else if (active) begin
            first <= 1'b0;
            count <= count + 4'd1;
            remainder <= fits ? reduced[17:0] : trial;
            quotient <= {quotient[8:0], fits};
        end
    end

endmodule
