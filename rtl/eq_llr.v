// Max-log soft bits of the data symbols, packed eight to a beat.
module eq_llr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init,
    input  wire        qam,
    input  wire [15:0] z_i,
    input  wire [15:0] z_q,
    input  wire        pack,          // data symbol at the packing stage
    input  wire        pack_last,
    output reg  [63:0] beat,
    output reg         beat_ready,
    output reg         beat_last
);

    // RAW SOFT VALUES
    // 16QAM: b0 = v inside +-1024 and 2v -+ 1024 beyond, b1 = |v| - 1024; QPSK: v.
    wire [17:0] wide_i = {{2{z_i[15]}}, z_i};
    wire [17:0] wide_q = {{2{z_q[15]}}, z_q};
    wire        outer_i = |(z_i[14:10] ^ {5{z_i[15]}});
    wire        outer_q = |(z_q[14:10] ^ {5{z_q[15]}});
    wire [17:0] magnitude_i = z_i[15] ? -wide_i : wide_i;
    wire [17:0] magnitude_q = z_q[15] ? -wide_q : wide_q;

    reg [17:0] raw_0;
    reg [17:0] raw_1;
    reg [17:0] raw_2;
    reg [17:0] raw_3;

    wire [17:0] bit0_i = outer_i ? {wide_i[16:0], 1'b0} + (z_i[15] ? 18'd1024 : -18'd1024) : wide_i;
    wire [17:0] bit0_q = outer_q ? {wide_q[16:0], 1'b0} + (z_q[15] ? 18'd1024 : -18'd1024) : wide_q;

    always @(posedge clk) begin
        raw_0 <= qam ? bit0_i : wide_i;
        raw_1 <= qam ? magnitude_i - 18'd1024 : wide_q;
        raw_2 <= bit0_q;
        raw_3 <= magnitude_q - 18'd1024;
    end

    // SCALE AND CLAMP
    function [7:0] clamp;
        input [17:0] raw;
        begin
            if (!raw[17] && raw[16:11] != 6'd0)
                clamp = 8'd127;
            else if (raw[17] && (raw[16:11] != 6'h3f || raw[10:4] == 7'd0))
                clamp = 8'h81;
            else
                clamp = raw[11:4];
        end
    endfunction

    reg [31:0] llrs;

    always @(posedge clk) begin
        llrs <= {clamp(raw_3), clamp(raw_2), clamp(raw_1), clamp(raw_0)};
    end

    // PACKING
    reg  [1:0] position;        // next free byte pair
    wire [2:0] advanced = position + (qam ? 3'd2 : 3'd1);
    wire       full = advanced[2] | pack_last;
    wire [63:0] kept = (position == 2'd0) ? 64'd0 : beat;
    wire [63:0] merged;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : pair
            wire qam_here = position[1] == (lane / 2);
            wire qpsk_here = position == lane;

            assign merged[16*lane +: 16] = qam ? (qam_here ? llrs[16*(lane % 2) +: 16] : kept[16*lane +: 16])
                                               : (qpsk_here ? llrs[15:0] : kept[16*lane +: 16]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || init) begin
            position <= 2'd0;
            beat_ready <= 1'b0;
        end else if (pack) begin
            beat <= merged;
            beat_last <= pack_last;
            beat_ready <= full;
            position <= full ? 2'd0 : advanced[1:0];
        end else begin
            beat_ready <= 1'b0;
        end
    end

endmodule
