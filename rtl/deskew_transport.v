// Lane deskew, link state and transport of four carriers' samples.
module deskew_transport (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  cfg_time_base,
    input  wire [15:0]  cfg_link_timeout,

    // ELASTIC BUFFERS
    input  wire [3:0]   lane_available,
    input  wire [3:0]   lane_ack,
    input  wire [3:0]   lane_released,
    input  wire [3:0]   lane_in_sync,
    input  wire [3:0]   lane_fault,
    input  wire [3:0]   lane_overflow,
    input  wire [183:0] lane_words,     // lane n at [46n+45:46n]
    output reg          arm,
    output wire         read,

    // BURST WRITER
    output reg          frame_valid,
    output reg  [31:0]  frame_time,
    output reg  [127:0] frame_data,
    output reg          link_up,
    output reg          link_event,
    output reg  [3:0]   link_event_code,
    output reg  [5:0]   link_event_cause,
    output reg  [7:0]   link_event_lanes,
    output reg  [31:0]  link_status,
    output wire [31:0]  lane_errors,
    input  wire         lane_errors_clear
);

    localparam [2:0] DOWN    = 3'd0;
    localparam [2:0] ARMING  = 3'd1;
    localparam [2:0] WAITING = 3'd2;
    localparam [2:0] ALIGNED = 3'd3;
    localparam [2:0] UP      = 3'd4;

    localparam [3:0] EVENT_DOWN    = 4'd0;
    localparam [3:0] EVENT_RESTART = 4'd1;
    localparam [3:0] EVENT_UP      = 4'd2;

    localparam [6:0] ILAS_REST = 7'd96;

    genvar n;

    reg [2:0]  state;
    reg        read_done;               // buffer heads are on lane_words
    reg [6:0]  skip_count;
    reg        repeat_request;
    reg        after_failure;           // down since a failure, not a timeout or core reset
    reg [3:0]  alignment_fault;

    // LANE HANDSHAKE
    // Lane levels count only while the lane is seen out of reset.
    wire [3:0] lane_armed = lane_ack & lane_released;
    wire [3:0] lane_cleared = ~lane_ack & lane_released;
    wire [3:0] lane_faulted = lane_fault & lane_released;
    wire [3:0] lane_synced = lane_in_sync & lane_released;

    // BUFFER HEADS
    wire [3:0] head_first;
    wire [3:0] head_misaligned;

    generate
        for (n = 0; n < 4; n = n + 1) begin : head
            assign head_first[n] = lane_words[46*n + 32];
            assign head_misaligned[n] = lane_words[46*n + 33];
        end
    endgenerate

    wire reading = (state == WAITING) | (state == ALIGNED) | (state == UP);
    wire framed = (state == ALIGNED) | (state == UP);

    // A read is followed by one idle cycle, so that every available flag has seen
    // the new read pointer before the next read.
    assign read = reading & (&lane_available) & ~read_done;

    // LINK FAILURE
    wire [3:0] head_bad = framed ? (head_misaligned | head_first) : ~head_first;
    wire [3:0] new_alignment_fault = {4{read_done}} & head_bad;
    wire [5:0] cause;

    assign cause[0] = 1'b0;
    assign cause[1] = reading & ~(&lane_armed);
    assign cause[2] = framed & (|lane_faulted);
    assign cause[3] = reading & (|lane_overflow);
    assign cause[4] = reading & (|new_alignment_fault);
    assign cause[5] = 1'b0;

    wire failure = |cause;
    wire [3:0] fault_lanes = lane_faulted | alignment_fault | new_alignment_fault;
    wire aligning = (state == WAITING) & read_done & ~failure;
    wire release_frame = framed & read_done & ~failure & ((state == UP) | (skip_count == 7'd0));

    // RESTART TIMER
    reg [9:0]  prescale;
    reg [15:0] units;                   // 1,024-cycle units since the restart request
    reg        timed_out;

    always @(posedge clk) begin
        if (state != WAITING) begin
            prescale <= 10'd0;
            units <= 16'd0;
            timed_out <= 1'b0;
        end else begin
            prescale <= prescale + 10'd1;
            if (&prescale)
                units <= units + 16'd1;
            timed_out <= (units >= cfg_link_timeout);
        end
    end

    // RESTART UNDER WAY
    // A lane in code-group sync with its fault set has left its frame stream and now
    // receives /K/, as at the start of a PHY restart. If every lane has shown this
    // since a failure, the request is withheld and the link aligns on that restart's
    // own ILAS, so that a surplus request costs one realignment and not a new request.
    // The /K/ runs can reach the lanes up to 12 words apart, so once one lane shows
    // it, arming waits up to 128 cycles for the others.
    wire [3:0] lane_restarting = lane_synced & lane_faulted;
    reg  [3:0] restart_seen;
    reg  [7:0] arming_cycles;

    wire restart_running = after_failure & (&restart_seen);
    wire restart_partial = after_failure & (|restart_seen) & ~(&restart_seen) & ~arming_cycles[7];

    always @(posedge clk) begin
        if (!rst_n || !(state == DOWN || state == ARMING))
            restart_seen <= 4'd0;
        else
            restart_seen <= (restart_seen | lane_restarting) & lane_released;
    end

    always @(posedge clk) begin
        if (state != ARMING)
            arming_cycles <= 8'd0;
        else if (!arming_cycles[7])
            arming_cycles <= arming_cycles + 8'd1;
    end

    // LINK STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= DOWN;
            arm <= 1'b0;
            read_done <= 1'b0;
            repeat_request <= 1'b0;
            after_failure <= 1'b0;
            link_up <= 1'b0;
            link_event <= 1'b1;
            link_event_code <= EVENT_DOWN;
            link_event_cause <= 6'b000001;
            link_event_lanes <= {fault_lanes, ~lane_armed};
        end else begin
            read_done <= read;
            link_event <= 1'b0;
            link_event_code <= EVENT_DOWN;
            link_event_cause <= 6'b000001;
            link_event_lanes <= {fault_lanes, ~lane_armed};

            case (state)
                DOWN: begin
                    if (&lane_cleared) begin
                        state <= ARMING;
                        arm <= 1'b1;
                    end
                end

                ARMING: begin
                    if (&lane_armed && !restart_partial) begin
                        state <= WAITING;
                        repeat_request <= 1'b0;
                        after_failure <= 1'b0;
                        if (!restart_running) begin
                            link_event <= 1'b1;
                            link_event_code <= EVENT_RESTART;
                            link_event_cause <= {repeat_request, 5'd0};
                        end
                    end
                end

                WAITING: begin
                    if (failure) begin
                        state <= DOWN;
                        arm <= 1'b0;
                        after_failure <= 1'b1;
                        link_event <= 1'b1;
                        link_event_cause <= cause;
                    end else if (timed_out) begin
                        state <= DOWN;
                        arm <= 1'b0;
                        repeat_request <= 1'b1;
                    end else if (aligning) begin
                        state <= ALIGNED;
                    end
                end

                ALIGNED, UP: begin
                    if (failure) begin
                        state <= DOWN;
                        arm <= 1'b0;
                        after_failure <= 1'b1;
                        link_up <= 1'b0;
                        link_event <= 1'b1;
                        link_event_cause <= cause;
                    end else if (release_frame && state == ALIGNED) begin
                        state <= UP;
                        link_up <= 1'b1;
                        link_event <= 1'b1;
                        link_event_code <= EVENT_UP;
                        link_event_cause <= 6'd0;
                    end
                end

                default: begin
                    state <= DOWN;
                    arm <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (aligning)
            skip_count <= ILAS_REST;
        else if (read_done && state == ALIGNED)
            skip_count <= skip_count - 7'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            alignment_fault <= 4'd0;
        else if (aligning)
            alignment_fault <= 4'd0;
        else if (reading)
            alignment_fault <= alignment_fault | new_alignment_fault;
    end

    // TRANSPORT
    // Lanes 0 and 1 carry I0 to I3 and lanes 2 and 3 carry Q0 to Q3, two converters
    // a lane, each sample most significant octet first.
    wire [127:0] converters;             // converter k at [16k+15:16k], I0 to I3 then Q0 to Q3

    generate
        for (n = 0; n < 4; n = n + 1) begin : lane
            assign converters[32*n +: 16] = {lane_words[46*n +: 8], lane_words[46*n + 8 +: 8]};
            assign converters[32*n + 16 +: 16] = {lane_words[46*n + 16 +: 8], lane_words[46*n + 24 +: 8]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            frame_valid <= 1'b0;
        else
            frame_valid <= release_frame;
    end

    // Data and time are loaded on every read, so that their wide enables come straight
    // from a flop. Only frame_valid tells whether the frame is released.
    reg [31:0] next_time;

    always @(posedge clk) begin
        if (read_done) begin
            frame_data[31:0] <= {converters[15:0], converters[79:64]};
            frame_data[63:32] <= {converters[31:16], converters[95:80]};
            frame_data[95:64] <= {converters[47:32], converters[111:96]};
            frame_data[127:96] <= {converters[63:48], converters[127:112]};
            if (state == ALIGNED)
                frame_time <= cfg_time_base;
            else
                frame_time <= next_time;
        end
    end

    always @(posedge clk) begin
        if (frame_valid)
            next_time <= frame_time + 32'd1;
    end

    // LANE ERROR COUNTS
    reg         error_valid;
    wire [31:0] error_counts;

    always @(posedge clk) begin
        if (!rst_n)
            error_valid <= 1'b0;
        else
            error_valid <= framed & read_done;
    end

    generate
        for (n = 0; n < 4; n = n + 1) begin : errors
            reg  [3:0] step;
            reg  [7:0] count;
            wire [7:0] kept = count & {8{~lane_errors_clear}};  // a read restarts from this cycle's step
            wire [8:0] sum = {1'b0, kept} + {5'd0, step};

            always @(posedge clk) begin
                step <= {1'b0, lane_words[46*n + 34 +: 3]} + {3'd0, lane_words[46*n + 33]};
            end

            always @(posedge clk) begin
                if (!rst_n || aligning)
                    count <= 8'd0;
                else if (error_valid)
                    count <= sum[8] ? 8'hFF : sum[7:0];
                else if (lane_errors_clear)
                    count <= 8'd0;
            end

            assign error_counts[8*n +: 8] = count;
        end
    endgenerate

    assign lane_errors = error_counts;

    // LINK STATUS
    always @(posedge clk) begin
        if (!rst_n)
            link_status <= 32'd0;
        else
            link_status <= {5'd0, state, 4'd0, lane_faulted | alignment_fault, 4'd0, lane_synced, lane_armed, 3'd0, link_up};
    end

endmodule
