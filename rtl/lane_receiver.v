// JESD204B lane receiver with code-group sync, frame alignment and character checks.
module lane_receiver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] lane_data,
    input  wire [3:0]  lane_ctrl,
    input  wire        lane_valid,
    input  wire        arm,             // core arm, synchronized into this domain
    output reg         write,
    output reg  [36:0] write_data,      // {character errors, alignment error, first /A/, frame}
    output reg         in_sync,
    output reg         fault
);

    localparam [7:0] CHAR_K = 8'hBC;
    localparam [7:0] CHAR_R = 8'h1C;
    localparam [7:0] CHAR_A = 8'h7C;
    localparam [7:0] CHAR_F = 8'hFC;

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] CGS    = 2'd1;
    localparam [1:0] ILAS   = 2'd2;
    localparam [1:0] DATA   = 2'd3;

    genvar k;

    // INPUT REGISTERS
    reg [31:0] in_data;
    reg [3:0]  in_ctrl;
    reg        in_valid;

    always @(posedge clk) begin
        in_data <= lane_data;
        in_ctrl <= lane_ctrl;
    end

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= lane_valid;
    end

    // CHARACTER DECODE
    wire [3:0] in_k;
    wire [3:0] in_r;

    generate
        for (k = 0; k < 4; k = k + 1) begin : decode
            assign in_k[k] = in_ctrl[k] & (in_data[8*k +: 8] == CHAR_K);
            assign in_r[k] = in_ctrl[k] & (in_data[8*k +: 8] == CHAR_R);
        end
    endgenerate

    reg [31:0] word_data;
    reg [3:0]  word_ctrl;
    reg [31:0] previous_data;
    reg [3:0]  previous_ctrl;
    reg        word_valid;
    reg        word_all_k;
    reg [3:0]  word_r;

    always @(posedge clk) begin
        if (in_valid) begin
            word_data <= in_data;
            word_ctrl <= in_ctrl;
            previous_data <= word_data;
            previous_ctrl <= word_ctrl;
            word_all_k <= &in_k;
            word_r <= in_r;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= in_valid;
    end

    // SYNC AND ILAS STATE
    reg [1:0] state;
    reg [1:0] k_run;                    // consecutive /K/ words, saturating
    reg [1:0] invalid_run;              // consecutive invalid words, saturating
    reg [1:0] phase;
    reg [6:0] position;                 // frame count from /R/

    wire sync_found = word_valid & word_all_k & (k_run == 2'd3);
    wire sync_lost = ~word_valid & (invalid_run == 2'd3);
    wire framing = state[1];

    reg [1:0] r_position;

    always @(*) begin
        if (word_r[0])
            r_position = 2'd0;
        else if (word_r[1])
            r_position = 2'd1;
        else if (word_r[2])
            r_position = 2'd2;
        else
            r_position = 2'd3;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            k_run <= 2'd0;
            invalid_run <= 2'd0;
        end else begin
            if (!word_valid)
                k_run <= 2'd0;
            else if (!word_all_k)
                k_run <= 2'd0;
            else if (k_run != 2'd3)
                k_run <= k_run + 2'd1;

            if (word_valid)
                invalid_run <= 2'd0;
            else if (invalid_run != 2'd3)
                invalid_run <= invalid_run + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SEARCH;
            fault <= 1'b0;
            position <= 7'd0;
        end else if (sync_lost) begin
            if (state != SEARCH)
                fault <= 1'b1;
            state <= SEARCH;
        end else if (sync_found) begin
            if (framing)
                fault <= 1'b1;
            state <= CGS;
        end else if (word_valid) begin
            if (state == CGS && word_r != 4'd0) begin
                state <= ILAS;
                fault <= 1'b0;
                phase <= r_position;
                position <= 7'd0;
            end else if (framing) begin
                position <= position + 7'd1;
                if (state == ILAS && position == 7'd127)
                    state <= DATA;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            in_sync <= 1'b0;
        else if (sync_lost)
            in_sync <= 1'b0;
        else if (sync_found)
            in_sync <= 1'b1;
    end

    // OCTET ROTATE
    // The first /R/ marks octet 0. Every frame is then built from the high octets of the
    // previous word and the low octets of the current one.
    reg [31:0] frame_data;
    reg [3:0]  frame_ctrl;
    reg        frame_valid;
    reg        frame_ilas;
    reg [6:0]  frame_position;
    reg [1:0]  frame_invalid;           // invalid words just ahead of this frame

    always @(posedge clk) begin
        case (phase)
            2'd0: begin
                frame_data <= previous_data;
                frame_ctrl <= previous_ctrl;
            end
            2'd1: begin
                frame_data <= {word_data[7:0], previous_data[31:8]};
                frame_ctrl <= {word_ctrl[0], previous_ctrl[3:1]};
            end
            2'd2: begin
                frame_data <= {word_data[15:0], previous_data[31:16]};
                frame_ctrl <= {word_ctrl[1:0], previous_ctrl[3:2]};
            end
            default: begin
                frame_data <= {word_data[23:0], previous_data[31:24]};
                frame_ctrl <= {word_ctrl[2:0], previous_ctrl[3]};
            end
        endcase
        frame_ilas <= (state == ILAS);
        frame_position <= position;
        frame_invalid <= invalid_run;
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_valid <= 1'b0;
        else
            frame_valid <= word_valid & framing & ~sync_found;
    end

    // ALIGNMENT CHARACTER CHECK AND RESTORE
    wire [3:0] is_a;
    wire [3:0] is_f;

    generate
        for (k = 0; k < 4; k = k + 1) begin : check
            assign is_a[k] = frame_ctrl[k] & (frame_data[8*k +: 8] == CHAR_A);
            assign is_f[k] = frame_ctrl[k] & (frame_data[8*k +: 8] == CHAR_F);
        end
    endgenerate

    wire [3:0] stray = frame_ctrl & ~is_a & ~is_f;
    wire [2:0] stray_count = {2'd0, stray[0]} + {2'd0, stray[1]} + {2'd0, stray[2]} + {2'd0, stray[3]} + {1'd0, frame_invalid};

    reg [7:0] previous_last;
    reg       writing;

    wire multiframe_end = &frame_position[4:0];
    wire first_a = frame_ilas & (frame_position == 7'd31);
    wire replaced = ~frame_ilas & (is_a[3] | is_f[3]);
    wire alignment_error = ~frame_ilas & ((|is_a[2:0]) | (|is_f[2:0]) | (is_a[3] & ~multiframe_end));
    wire [7:0] last_octet = replaced ? previous_last : frame_data[31:24];

    always @(posedge clk) begin
        if (frame_valid & ~frame_ilas)
            previous_last <= last_octet;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write <= 1'b0;
        end else begin
            writing <= arm & framing & (writing | (frame_valid & first_a));
            write <= arm & frame_valid & (writing | first_a);
        end
    end

    // BUFFER WORD
    always @(posedge clk) begin
        write_data[31:0] <= {last_octet, frame_data[23:0]};
        write_data[32] <= first_a;
        write_data[33] <= alignment_error;
        write_data[36:34] <= frame_ilas ? 3'd0 : stray_count;
    end

endmodule
