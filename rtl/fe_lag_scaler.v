// Scales each lag pair by the power of two set from lag 0, windows it and writes it to the lag store.
module fe_lag_scaler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lag_valid,
    input  wire [3:0]  lag_sweep,
    input  wire [17:0] even_re,
    input  wire [17:0] even_im,
    input  wire [17:0] odd_re,
    input  wire [17:0] odd_im,
    output reg         store_write,
    output reg  [5:0]  store_address,
    output reg  [63:0] store_data,
    output reg         store_done          // last write of lag 23 is on the store port
);

    // SHIFT FROM LAG 0
    // Lag 0 lies between 128 and 2^17, so its leading one sits at bit 7 to 16.
    reg [3:0] shift;
    reg [3:0] lead;

    always @(*) begin
        if (even_re[16])
            lead = 4'd9;
        else if (even_re[15])
            lead = 4'd8;
        else if (even_re[14])
            lead = 4'd7;
        else if (even_re[13])
            lead = 4'd6;
        else if (even_re[12])
            lead = 4'd5;
        else if (even_re[11])
            lead = 4'd4;
        else if (even_re[10])
            lead = 4'd3;
        else if (even_re[9])
            lead = 4'd2;
        else if (even_re[8])
            lead = 4'd1;
        else
            lead = 4'd0;
    end

    // COMPONENT SEQUENCE
    reg       active;
    reg [1:0] part;                    // even re, even im, odd re, odd im

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            part <= 2'd0;
        end else if (lag_valid) begin
            active <= 1'b1;
            part <= 2'd0;
        end else if (active) begin
            part <= part + 2'd1;
            if (part == 2'd3)
                active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (lag_valid && lag_sweep == 4'd0)
            shift <= lead;
    end

    // NORMALIZE
    // Round-half-up of c * 64 / 2^shift, taken as ((c * 128) >> shift + 1) >> 1.
    reg  [17:0] component;

    always @(*) begin
        case (part)
            2'd0: component = even_re;
            2'd1: component = even_im;
            2'd2: component = odd_re;
            default: component = odd_im;
        endcase
    end

    wire [16:0] lifted = $signed({component, 7'd0}) >>> shift;
    wire [16:0] rounded = lifted + 17'd1;
    wire [4:0]  lag = {lag_sweep, part[1]};
    wire [12:0] weight;

    fe_window_rom window (
        .lag   (lag),
        .weight(weight)
    );

    reg        level_valid;
    reg        level_imag;
    reg [4:0]  level_lag;
    reg [15:0] level;
    reg [12:0] level_weight;

    always @(posedge clk) begin
        if (!rst_n)
            level_valid <= 1'b0;
        else
            level_valid <= active;
        level_imag <= part[0];
        level_lag <= lag;
        level <= rounded[16:1];
        level_weight <= weight;
    end

    // WINDOW
    reg        product_valid;
    reg        product_imag;
    reg [4:0]  product_lag;
    reg [29:0] product;

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= level_valid;
        product_imag <= level_imag;
        product_lag <= level_lag;
        product <= $signed(level) * $signed({1'b0, level_weight});
    end

    wire [29:0] windowed = product + 30'd2048;

    // LAG STORE WRITES
    // Lag m goes to word m, low half; its conjugate, lag -m, to word 64 - m, high half.
    reg [15:0] real_part;
    reg [15:0] imag_part;
    reg [4:0]  mirror_lag;
    reg        mirror_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_write <= 1'b0;
            store_done <= 1'b0;
            mirror_pending <= 1'b0;
        end else begin
            store_write <= 1'b0;
            store_done <= 1'b0;
            mirror_pending <= 1'b0;
            if (product_valid && product_imag) begin
                store_write <= 1'b1;
                mirror_pending <= product_lag != 5'd0;
            end else if (mirror_pending) begin
                store_write <= 1'b1;
                store_done <= mirror_lag == 5'd23;
            end
        end
    end

    always @(posedge clk) begin
        if (product_valid && !product_imag)
            real_part <= windowed[27:12];
        if (product_valid && product_imag) begin
            imag_part <= windowed[27:12];
            mirror_lag <= product_lag;
            store_address <= {1'b0, product_lag};
            store_data <= {32'd0, real_part, windowed[27:12]};
        end else if (mirror_pending) begin
            store_address <= 6'd0 - {1'b0, mirror_lag};
            store_data <= {real_part, 16'd0 - imag_part, 32'd0};
        end
    end

endmodule
