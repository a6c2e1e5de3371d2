// Configuration and status registers of the tile.
module bw_registers #(
    parameter FFE_TAPS = 4
) (
    input  wire                         clk,
    input  wire                         rst_n,

    // ACCESS
    input  wire [5:0]                   address,
    output wire                         listed,
    input  wire                         write,
    input  wire [31:0]                  write_data,
    input  wire [5:0]                   read_address,
    output reg  [31:0]                  read_value,

    // STATUS
    input  wire [31:0]                  time_now,
    input  wire [31:0]                  link_status,
    input  wire [31:0]                  lane_errors,
    input  wire [31:0]                  stage_cycles,

    // FIELDS
    output reg  [31:0]                  cfg_time_base,
    output reg  [15:0]                  cfg_link_timeout,
    output reg  [3:0]                   cfg_mu_shift,
    output reg  [4:0]                   cfg_kp_shift,
    output reg  [4:0]                   cfg_ki_shift,
    output wire [(FFE_TAPS+3)*28-1:0]   cfg_default_taps
);

    localparam TAP_COUNT = FFE_TAPS + 3;

    localparam [5:0] ID           = 6'h00;
    localparam [5:0] TIME_BASE    = 6'h01;
    localparam [5:0] TIME_NOW     = 6'h02;
    localparam [5:0] LINK_STATUS  = 6'h03;
    localparam [5:0] LINK_TIMEOUT = 6'h04;
    localparam [5:0] EQ_STEP      = 6'h05;
    localparam [5:0] LANE_ERRORS  = 6'h06;
    localparam [5:0] STAGE_CYCLES = 6'h07;
    localparam [5:0] DEFAULT_TAP  = 6'h08;

    assign listed = address < DEFAULT_TAP + TAP_COUNT;

    // WRITABLE REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_time_base <= 32'd0;
            cfg_link_timeout <= 16'd64;
            cfg_mu_shift <= 4'd8;
            cfg_kp_shift <= 5'd5;
            cfg_ki_shift <= 5'd13;
        end else if (write) begin
            if (address == TIME_BASE)
                cfg_time_base <= write_data;
            if (address == LINK_TIMEOUT)
                cfg_link_timeout <= write_data[15:0];
            if (address == EQ_STEP) begin
                cfg_mu_shift <= write_data[3:0];
                cfg_kp_shift <= write_data[20:16];
                cfg_ki_shift <= write_data[28:24];
            end
        end
    end

    // default taps: 1.0 on feedforward tap 1
    genvar t;
    generate
        for (t = 0; t < TAP_COUNT; t = t + 1) begin : taps
            localparam [27:0] RESET_TAP = (t == 1) ? {14'd4096, 14'd0} : 28'd0;

            reg [27:0] tap;

            always @(posedge clk) begin
                if (!rst_n)
                    tap <= RESET_TAP;
                else if (write && address == DEFAULT_TAP + t)
                    tap <= write_data[27:0];
            end

            assign cfg_default_taps[28*t +: 28] = tap;
        end
    endgenerate

    wire [5:0] tap_index = read_address - DEFAULT_TAP;
    wire [27:0] tap_value = cfg_default_taps[28*tap_index[3:0] +: 28];

    // READ
    always @(*) begin
        case (read_address)
            ID:           read_value = 32'h6B0D_0100 | FFE_TAPS;
            TIME_BASE:    read_value = cfg_time_base;
            TIME_NOW:     read_value = time_now;
            LINK_STATUS:  read_value = link_status;
            LINK_TIMEOUT: read_value = {16'd0, cfg_link_timeout};
            EQ_STEP:      read_value = {3'd0, cfg_ki_shift, 3'd0, cfg_kp_shift, 12'd0, cfg_mu_shift};
            LANE_ERRORS:  read_value = lane_errors;
            STAGE_CYCLES: read_value = stage_cycles;
            default:      read_value = {4'd0, tap_value};
        endcase
    end

endmodule
