`timescale 1ns/1ps

// The vector folder, relative to the project root. Release 1.2 reads the
// vectors of its patched copy.
`ifndef BENCH_VECTORS
`define BENCH_VECTORS "tests/cases/bench/"
`endif

// JESD204B transmitter and PHY word boundary for one lane of the bench
module lane_transmitter #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  int           restart_count,  // a change starts /K/, ILAS and data of session restart_count - 1
    input  logic [127:0] session_entry,  // {offset, delays, K frames, frames} of that session
    input  logic         quiet,          // PHY held: no valid words
    input  int           inject_session,
    input  int           inject_frame,
    input  int           inject_count,   // character errors only, on frames inject_stride apart
    input  int           inject_stride,
    input  logic [3:0]   inject_kind,
    output logic [31:0]  data,
    output logic [3:0]   ctrl,
    output logic         valid,
    output int           session,
    output int           frame,
    output int           sample_index
);

    localparam int STATE_IDLE = 0;
    localparam int STATE_SYNC = 1;
    localparam int STATE_ILAS = 2;
    localparam int STATE_DATA = 3;
    localparam int MAX_FRAMES = 16384;

    logic [127:0] samples [0:MAX_FRAMES-1];
    string        test_name;
    int           state = STATE_IDLE;
    int           seen_restart = 0;
    int           count = 0;
    int           offset = 0;
    int           k_frames = 16;
    int           delay = 0;
    logic         skipped = 1'b0;
    logic [7:0]   previous_last = 8'h00;
    logic [35:0]  history [0:15];

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $readmemh({`BENCH_VECTORS, test_name, "/samples.hex"}, samples);
        for (int i = 0; i < 16; i++)
            history[i] = {4'hF, 32'hBCBCBCBC};
        session = -1;
        frame = 0;
        sample_index = -1;
        data = 32'hBCBCBCBC;
        ctrl = 4'hF;
        valid = 1'b0;
    end

    // LANE OCTETS OF ONE FRAME
    // Lane 0 carries I0 and I1, lane 1 I2 and I3, lane 2 Q0 and Q1, lane 3 Q2 and Q3.
    function automatic logic [31:0] frame_octets(input logic [127:0] word);
        logic [15:0] first;
        logic [15:0] second;
        int          carrier;
        carrier = (LANE % 2) * 2;
        if (LANE < 2) begin
            first = word[32 * carrier + 16 +: 16];
            second = word[32 * (carrier + 1) + 16 +: 16];
        end else begin
            first = word[32 * carrier +: 16];
            second = word[32 * (carrier + 1) +: 16];
        end
        return {second[7:0], second[15:8], first[7:0], first[15:8]};
    endfunction

    function automatic logic [35:0] ilas_frame(input int index);
        logic [31:0] octets;
        logic [3:0]  flags;
        for (int k = 0; k < 4; k++)
            octets[8 * k +: 8] = 8'((index * 4 + k + LANE * 17) & 255);
        flags = 4'h0;
        if (index % 32 == 0) begin
            octets[7:0] = 8'h1C;
            flags[0] = 1'b1;
        end
        if (index % 32 == 31) begin
            octets[31:24] = 8'h7C;
            flags[3] = 1'b1;
        end
        if (index == 33) begin
            octets[7:0] = 8'h9C;
            flags[0] = 1'b1;
        end
        return {flags, octets};
    endfunction

    always @(posedge clk) begin
        logic [35:0] word;
        logic [31:0] octets;
        logic [3:0]  flags;
        logic        advance;
        int          whole;
        int          part;

        advance = 1'b1;
        word = {4'hF, 32'hBCBCBCBC};

        if (restart_count != seen_restart) begin
            seen_restart = restart_count;
            session = restart_count - 1;
            offset = int'(session_entry[127:96]);
            delay = int'(session_entry[64 + 8 * LANE +: 8]);
            k_frames = int'(session_entry[63:32]);
            state = STATE_SYNC;
            count = 0;
            frame = 0;
        end

        sample_index <= -1;
        if (quiet) begin
            advance = 1'b0;
        end else begin
            case (state)
                STATE_SYNC: begin
                    // words with valid low among the /K/ words must be ignored; every lane gets the
                    // same number of them, so they leave the lane skew as set
                    if (count < k_frames / 2 && count % 2 == 1 && !skipped) begin
                        advance = 1'b0;
                        skipped = 1'b1;
                    end else begin
                        skipped = 1'b0;
                        count++;
                        if (count == k_frames) begin
                            state = STATE_ILAS;
                            count = 0;
                        end
                    end
                end
                STATE_ILAS: begin
                    word = ilas_frame(count);
                    count++;
                    if (count == 128) begin
                        state = STATE_DATA;
                        count = 0;
                    end
                end
                STATE_DATA: begin
                    octets = (offset + frame < MAX_FRAMES) ? frame_octets(samples[offset + frame]) : 32'h0;
                    flags = 4'h0;
                    if (frame > 0 && octets[31:24] == previous_last) begin
                        flags[3] = 1'b1;
                        previous_last = octets[31:24];
                        octets[31:24] = (frame % 32 == 31) ? 8'h7C : 8'hFC;
                    end else begin
                        previous_last = octets[31:24];
                    end
                    // four all-/K/ frames in a row lose code-group synchronization
                    if (session == inject_session && inject_kind == 4'd3 && frame >= inject_frame
                        && frame < inject_frame + 4) begin
                        octets = 32'hBCBCBCBC;
                        flags = 4'hF;
                        previous_last = 8'hBC;
                    end
                    if (session == inject_session && inject_kind == 4'd1 && frame >= inject_frame
                        && (frame - inject_frame) % inject_stride == 0
                        && (frame - inject_frame) / inject_stride < inject_count) begin
                        octets[15:8] = 8'hBC;
                        flags[1] = 1'b1;
                    end
                    if (session == inject_session && frame == inject_frame) begin
                        if (inject_kind == 4'd2 && frame % 32 != 31) begin
                            octets[31:24] = 8'h7C;
                            flags[3] = 1'b1;
                        end
                    end
                    word = {flags, octets};
                    sample_index <= offset + frame;
                    frame++;
                end
                default: ;
            endcase
        end

        if (quiet) begin
            valid <= 1'b0;
            data <= $urandom;
            ctrl <= 4'($urandom);
        end else if (!advance) begin
            valid <= 1'b0;
            data <= $urandom;
            ctrl <= 4'($urandom);
        end else begin
            for (int i = 15; i > 0; i--)
                history[i] = history[i - 1];
            history[0] = word;
            whole = delay / 4;
            part = delay % 4;
            if (part == 0) begin
                data <= history[whole][31:0];
                ctrl <= history[whole][35:32];
            end else begin
                data <= (history[whole][31:0] << (8 * part)) | (history[whole + 1][31:0] >> (32 - 8 * part));
                ctrl <= 4'((history[whole][35:32] << part) | (history[whole + 1][35:32] >> (4 - part)));
            end
            valid <= 1'b1;
        end
    end

endmodule
