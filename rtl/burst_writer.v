// Burst writer: plan stream, start-time match, burst buffers, jobs and reports.
module burst_writer #(
    parameter FFE_TAPS = 4
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    // PLAN STREAM
    input  wire [63:0]                  plan_tdata,
    input  wire                         plan_tvalid,
    input  wire                         plan_tlast,
    output wire                         plan_tready,

    // REPORT STREAM
    output wire [31:0]                  rpt_tdata,
    output wire                         rpt_tvalid,
    output wire                         rpt_tlast,
    output wire                         rpt_tuser,
    input  wire                         rpt_tready,

    // FRAMES AND LINK
    input  wire                         frame_valid,
    input  wire [31:0]                  frame_time,
    input  wire [127:0]                 frame_data,
    input  wire                         link_up,
    input  wire                         link_event,
    input  wire [3:0]                   link_event_code,
    input  wire [5:0]                   link_event_cause,
    input  wire [7:0]                   link_event_lanes,
    input  wire [31:0]                  link_status,
    input  wire [31:0]                  lane_errors,
    output wire                         lane_errors_clear,
    output wire [31:0]                  cfg_time_base,
    output wire [15:0]                  cfg_link_timeout,

    // ESTIMATOR
    output reg                          est_job_valid,
    output reg  [2:0]                   est_job_buffer,
    input  wire                         est_job_ready,
    input  wire                         est_rd_req,
    input  wire [2:0]                   est_rd_buffer,
    input  wire [4:0]                   est_rd_row,
    output wire                         est_rd_grant,
    output reg  [127:0]                 est_rd_data,
    input  wire                         est_done_valid,
    input  wire [2:0]                   est_done_buffer,
    input  wire [15:0]                  est_done_freq,

    // EQUALIZER
    output reg                          eq_job_valid,
    input  wire                         eq_job_ready,
    output wire [2:0]                   eq_job_buffer,
    output wire [1:0]                   eq_job_carrier,
    output wire [5:0]                   eq_job_terminal,
    output wire                         eq_job_mod,
    output wire [9:0]                   eq_job_length,
    output wire [10:0]                  eq_job_tag,
    output wire [31:0]                  eq_job_time,
    output wire [15:0]                  eq_job_freq,
    input  wire                         eq_rd_en,
    input  wire [2:0]                   eq_rd_buffer,
    input  wire [7:0]                   eq_rd_row,
    output reg  [127:0]                 eq_rd_data,
    input  wire                         eq_done_valid,
    input  wire [2:0]                   eq_done_buffer,

    // EQUALIZER SETTINGS
    output wire [3:0]                   cfg_mu_shift,
    output wire [4:0]                   cfg_kp_shift,
    output wire [4:0]                   cfg_ki_shift,
    output wire [(FFE_TAPS+3)*28-1:0]   cfg_default_taps
);

    genvar b;
    genvar c;

    // Descriptor fields, as in plan beat bits [59:0]:
    // [59] modulation, [58:53] terminal, [52:43] length, [42:32] tag, [31:0] start.

    // FRAME AND LINK INPUTS
    reg        write_frame;                 // a frame is in the write stage
    reg [31:0] write_time;
    reg        link_level;
    reg        link_level_last;
    reg        link_report;
    reg [17:0] link_fields;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_frame <= 1'b0;
            link_level <= 1'b0;
            link_level_last <= 1'b0;
            link_report <= 1'b0;
        end else begin
            write_frame <= frame_valid;
            link_level <= link_up;
            link_level_last <= link_level;
            link_report <= link_event;
        end
    end

    always @(posedge clk) begin
        if (frame_valid)
            write_time <= frame_time;
        if (link_event)
            link_fields <= {link_event_code, link_event_lanes, link_event_cause};
    end

    // link_up falls together with the down event, so the aborts join its arrival group
    wire link_fall = link_level_last & ~link_level;

    // SAMPLE TIME
    // time_next is the time that the next frame will carry. Before alignment
    // that is TIME_BASE, afterwards one past the last frame.
    reg [31:0] time_now;
    reg [31:0] time_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            time_now <= 32'd0;
            time_next <= 32'd0;
        end else if (write_frame) begin
            time_now <= write_time;
            time_next <= write_time + 32'd1;
        end else if (!link_level) begin
            time_next <= cfg_time_base;
        end
    end

    // BUFFER STATE
    wire [7:0]   busy;
    wire [7:0]   filling;
    wire [7:0]   complete;
    wire [7:0]   aborted;
    wire [7:0]   preamble_ready;
    wire [7:0]   estimate_taken;
    wire [7:0]   estimate_done;
    wire [7:0]   equalize_taken;
    wire [479:0] descriptor;                // buffer b at [60b+59:60b]
    wire [31:0]  owner;                     // buffer b at [4b+3:4b], one-hot carrier
    wire [15:0]  carrier_number;            // buffer b at [2b+1:2b]
    wire [127:0] frequency;
    wire [63:0]  row_address;
    wire [7:0]   row_partial;
    wire [255:0] start_time;
    wire [79:0]  burst_length;

    // PLAN INPUT REGISTER
    reg        plan_valid;
    reg        plan_last;
    reg [63:0] plan_data;

    // DESCRIPTOR QUEUES
    wire [3:0]   queue_full;
    wire [3:0]   queue_occupied;
    wire [3:0]   queue_unsettled;
    wire [3:0]   queue_push;
    wire [3:0]   queue_due;
    wire [3:0]   queue_drop;
    wire [3:0]   buffer_left;
    wire [239:0] head_descriptor;
    wire [3:0]   drop_release;
    wire [3:0]   drop_ready;
    wire [239:0] drop_descriptor;
    wire [11:0]  drop_status;
    wire         report_room;

    generate
        for (c = 0; c < 4; c = c + 1) begin : carrier
            bw_queue queue (
                .clk              (clk),
                .rst_n            (rst_n),
                .push             (queue_push[c]),
                .push_descriptor  (plan_data[59:0]),
                .full             (queue_full[c]),
                .occupied         (queue_occupied[c]),
                .unsettled        (queue_unsettled[c]),
                .time_next        (time_next),
                .frame            (write_frame),
                .link_up          (link_level),
                .buffer_free      (buffer_left[c]),
                .drop_allowed     (report_room),
                .due              (queue_due[c]),
                .drop             (queue_drop[c]),
                .head_descriptor  (head_descriptor[60*c +: 60]),
                .report_release   (drop_release[c]),
                .report_ready     (drop_ready[c]),
                .report_descriptor(drop_descriptor[60*c +: 60]),
                .report_status    (drop_status[3*c +: 3])
            );
        end
    endgenerate

    // BUFFER ALLOCATION
    // The eight buffers are one pool. The carriers due on a frame take the
    // lowest free buffers in carrier order, so carrier c takes the k-th free
    // buffer when k lower carriers are due. Both counts are thermometer codes
    // (bit j set for more than j) of the buffers or carriers below, built from
    // registers and the queue flags only to keep the start decision shallow.
    wire [35:0] free_count;
    wire [11:0] due_count;
    wire [31:0] free_order;                 // [8k+b]: buffer b is the k-th free buffer
    wire [15:0] due_rank;                   // [4c+k]: carrier c is the k-th due carrier
    wire [31:0] take;                       // [8c+b]: carrier c takes buffer b
    wire [15:0] taker_number;               // buffer b at [2b+1:2b]

    assign free_count[3:0] = 4'd0;
    assign due_count[2:0] = 3'd0;

    generate
        for (b = 0; b < 8; b = b + 1) begin : free_rank
            wire [3:0] below = free_count[4*b +: 4];

            assign free_count[4*b+4 +: 4] = below | ({below[2:0], 1'b1} & {4{~busy[b]}});
            assign free_order[b]      = ~busy[b] & ~below[0];
            assign free_order[8 + b]  = ~busy[b] & below[0] & ~below[1];
            assign free_order[16 + b] = ~busy[b] & below[1] & ~below[2];
            assign free_order[24 + b] = ~busy[b] & below[2] & ~below[3];
        end

        for (c = 0; c < 4; c = c + 1) begin : due_rank_of
            wire [2:0] below = due_count[3*c +: 3];

            if (c < 3) begin : next
                assign due_count[3*c+3 +: 3] = below | ({below[1:0], 1'b1} & {3{queue_due[c]}});
            end

            assign due_rank[4*c +: 4] = {below[2], below[1] & ~below[2], below[0] & ~below[1], ~below[0]};
        end

        for (c = 0; c < 4; c = c + 1) begin : grant
            wire [3:0] rank = due_rank[4*c +: 4];

            for (b = 0; b < 8; b = b + 1) begin : slot
                assign take[8*c + b] = queue_due[c]
                                     & |(rank & {free_order[24+b], free_order[16+b], free_order[8+b], free_order[b]});
            end

            // more free buffers than lower carriers due
            assign buffer_left[c] = |(rank & free_count[35:32]);
        end
    endgenerate

    // SAMPLE HISTORY
    // The last four samples of each carrier, newest at the top, form the row
    // that is written when a burst's sample index is 3 modulo 4. Each carrier
    // has its own clock gate, open for a frame while a buffer of the carrier
    // fills or the carrier has a descriptor waiting.
    wire [511:0] history;

    generate
        for (c = 0; c < 4; c = c + 1) begin : write_path
            wire gated_clk;
            wire [7:0] own;

            for (b = 0; b < 8; b = b + 1) begin : member
                assign own[b] = owner[4*b + c];
            end

            wire active = (|(filling & own)) | queue_occupied[c];
            reg [127:0] samples;

            clock_gate gate (
                .clk      (clk),
                .enable   (frame_valid & active),
                .scan_en  (scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk)
                samples <= {frame_data[32*c +: 32], samples[127:32]};

            assign history[128*c +: 128] = samples;
        end
    endgenerate

    // BUFFERS
    wire [7:0] allocate;
    wire [7:0] complete_now;
    wire [7:0] row_write;
    wire [7:0] estimate_pick;
    wire [7:0] equalize_pick;
    wire [7:0] buffer_release;

    wire estimate_handshake = est_job_valid & est_job_ready;
    wire equalize_handshake = eq_job_valid & eq_job_ready;

    generate
        for (b = 0; b < 8; b = b + 1) begin : buffer
            wire [3:0] taker = {take[24+b], take[16+b], take[8+b], take[b]};
            wire [59:0] head_taken;

            assign allocate[b] = |taker;
            assign taker_number[2*b +: 2] = {taker[3] | taker[2], taker[3] | taker[1]};

            // the head of the carrier that takes the buffer
            bw_select #(
                .WIDTH(60),
                .COUNT(4)
            ) head_select (
                .select(taker),
                .data  (head_descriptor),
                .out   (head_taken)
            );

            reg [59:0] fields;
            reg [3:0]  holder;                  // one-hot carrier
            reg [15:0] estimate;
            reg [9:0]  count;
            reg        due;
            reg        partial;
            reg        last;
            reg        preamble_end;
            reg        in_use;
            reg        fill;
            reg        filled;
            reg        cut;
            reg        preamble;
            reg        estimate_out;
            reg        estimate_in;
            reg        equalize_out;
            reg        estimate_late;

            wire estimate_end = est_done_valid & (est_done_buffer == b);
            wire fill_step = write_frame & fill;
            wire abort = link_fall & fill;

            assign row_write[b] = write_frame & due;
            assign complete_now[b] = fill_step & last & ~link_fall;

            // the buffer is freed once its report is out and no estimate is running on it
            wire release_now = (buffer_release[b] & ~(estimate_out & ~estimate_in))
                             | (buffer_release[b] & estimate_end)
                             | (estimate_late & estimate_end);

            wire [10:0] count_next = {1'b0, count} + 11'd1;
            wire is_last = count_next == {fields[52:43], 1'b0};

            // flags for the next frame, recomputed in every cycle between frames
            always @(posedge clk) begin
                due <= fill & ((count[1:0] == 2'd3) | is_last);
                partial <= count[1:0] == 2'd1;
                last <= is_last;
                preamble_end <= count == 10'd127;
            end

            always @(posedge clk) begin
                if (allocate[b]) begin
                    fields <= head_taken;
                    holder <= taker;
                    count <= 10'd1;
                end else if (fill_step) begin
                    count <= count_next[9:0];
                end
                if (estimate_end & ~cut)
                    estimate <= est_done_freq;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    in_use <= 1'b0;
                    fill <= 1'b0;
                    filled <= 1'b0;
                    cut <= 1'b0;
                    preamble <= 1'b0;
                    estimate_out <= 1'b0;
                    estimate_in <= 1'b0;
                    equalize_out <= 1'b0;
                    estimate_late <= 1'b0;
                end else if (allocate[b]) begin
                    in_use <= 1'b1;
                    fill <= 1'b1;
                    filled <= 1'b0;
                    cut <= 1'b0;
                    preamble <= 1'b0;
                    estimate_out <= 1'b0;
                    estimate_in <= 1'b0;
                    equalize_out <= 1'b0;
                    estimate_late <= 1'b0;
                end else begin
                    if (abort | complete_now[b])
                        fill <= 1'b0;
                    if (abort)
                        cut <= 1'b1;
                    if (complete_now[b])
                        filled <= 1'b1;
                    if (fill_step & preamble_end)
                        preamble <= 1'b1;
                    if (estimate_handshake && est_job_buffer == b)
                        estimate_out <= 1'b1;
                    if (estimate_end)
                        estimate_in <= 1'b1;
                    if (equalize_handshake && eq_job_buffer == b)
                        equalize_out <= 1'b1;
                    if (buffer_release[b] & ~release_now)
                        estimate_late <= 1'b1;
                    if (release_now) begin
                        in_use <= 1'b0;
                        estimate_late <= 1'b0;
                    end
                end
            end

            assign busy[b] = in_use;
            assign filling[b] = fill;
            assign complete[b] = filled;
            assign aborted[b] = cut;
            assign preamble_ready[b] = preamble;
            assign estimate_taken[b] = estimate_out;
            assign estimate_done[b] = estimate_in;
            assign equalize_taken[b] = equalize_out;
            assign descriptor[60*b +: 60] = fields;
            assign owner[4*b +: 4] = holder;
            assign carrier_number[2*b +: 2] = {holder[3] | holder[2], holder[3] | holder[1]};
            assign frequency[16*b +: 16] = estimate;
            assign row_address[8*b +: 8] = count[9:2];
            assign row_partial[b] = partial;
            assign start_time[32*b +: 32] = fields[31:0];
            assign burst_length[10*b +: 10] = fields[52:43];
        end
    endgenerate

    // JOB ORDER
    bw_order order (
        .clk               (clk),
        .rst_n             (rst_n),
        .allocate          (allocate),
        .carrier           (carrier_number),
        .start_time        (start_time),
        .length            (burst_length),
        .complete          (complete_now),
        .estimate_candidate(busy & preamble_ready & ~estimate_taken & ~aborted),
        .equalize_candidate(busy & complete & ~equalize_taken),
        .estimate_pick     (estimate_pick),
        .equalize_pick     (equalize_pick)
    );

    // the picks are one-hot
    wire [2:0] estimate_index = {|estimate_pick[7:4],
                                 estimate_pick[7] | estimate_pick[6] | estimate_pick[3] | estimate_pick[2],
                                 estimate_pick[7] | estimate_pick[5] | estimate_pick[3] | estimate_pick[1]};

    // The estimator offer is refreshed every cycle, so a burst that ends
    // earlier can still replace the one on offer until it is taken.
    always @(posedge clk) begin
        if (!rst_n)
            est_job_valid <= 1'b0;
        else
            est_job_valid <= (|estimate_pick) & ~estimate_handshake;
    end

    always @(posedge clk)
        est_job_buffer <= estimate_index;

    // The equalizer head is registered and the job fields are selected from
    // it. The head of a taken job shows for one more cycle and is masked then.
    reg [7:0] equalize_head;
    reg       equalize_taken_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            equalize_head <= 8'd0;
            equalize_taken_last <= 1'b0;
            eq_job_valid <= 1'b0;
        end else begin
            equalize_head <= equalize_pick;
            equalize_taken_last <= equalize_handshake;
            eq_job_valid <= (|(equalize_head & estimate_done)) & ~equalize_handshake & ~equalize_taken_last;
        end
    end

    wire [623:0] job_words;
    wire [77:0]  job_choice;

    generate
        for (b = 0; b < 8; b = b + 1) begin : job_word
            assign job_words[78*b +: 78] = {carrier_number[2*b +: 2], frequency[16*b +: 16], descriptor[60*b +: 60]};
        end
    endgenerate

    bw_select #(
        .WIDTH(78),
        .COUNT(8)
    ) job_select (
        .select(equalize_head),
        .data  (job_words),
        .out   (job_choice)
    );

    assign eq_job_buffer = {|equalize_head[7:4],
                            equalize_head[7] | equalize_head[6] | equalize_head[3] | equalize_head[2],
                            equalize_head[7] | equalize_head[5] | equalize_head[3] | equalize_head[1]};
    assign eq_job_carrier = job_choice[77:76];
    assign eq_job_terminal = job_choice[58:53];
    assign eq_job_mod = job_choice[59];
    assign eq_job_length = job_choice[52:43];
    assign eq_job_tag = job_choice[42:32];
    assign eq_job_time = job_choice[31:0];
    assign eq_job_freq = job_choice[75:60];

    // BUFFER RAMS
    // A row write wins over an estimator read of the same RAM, which is then
    // not granted. The equalizer only reads complete bursts.
    wire [127:0] ram_data [0:7];

    generate
        for (b = 0; b < 8; b = b + 1) begin : ram
            wire estimate_hit = est_rd_req & (est_rd_buffer == b);
            wire equalize_hit = eq_rd_en & (eq_rd_buffer == b);
            wire [127:0] row;

            // the buffer's own carrier
            bw_select #(
                .WIDTH(128),
                .COUNT(4)
            ) history_select (
                .select(owner[4*b +: 4]),
                .data  (history),
                .out   (row)
            );

            // a last row of two samples keeps them in the low half
            wire [127:0] write_data = row_partial[b] ? {row[127:64], row[127:64]} : row;

            wire [7:0] address = row_write[b] ? row_address[8*b +: 8] :
                                 equalize_hit ? eq_rd_row : {3'd0, est_rd_row};

            ram_256x128 memory (
                .clk       (clk),
                .enable    (row_write[b] | estimate_hit | equalize_hit),
                .write     (row_write[b]),
                .address   (address),
                .write_data(write_data),
                .read_data (ram_data[b])
            );
        end
    endgenerate

    assign est_rd_grant = est_rd_req & ~row_write[est_rd_buffer];

    // read data: RAM, then a register selected by the one-hot buffer of the request
    reg [7:0] estimate_read;
    reg [7:0] equalize_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_read <= 8'd0;
            equalize_read <= 8'd0;
        end else begin
            estimate_read <= {8{est_rd_grant}} & (8'd1 << est_rd_buffer);
            equalize_read <= {8{eq_rd_en}} & (8'd1 << eq_rd_buffer);
        end
    end

    wire [1023:0] ram_words;
    wire [127:0]  estimate_row;
    wire [127:0]  equalize_row;

    generate
        for (b = 0; b < 8; b = b + 1) begin : ram_word
            assign ram_words[128*b +: 128] = ram_data[b];
        end
    endgenerate

    bw_select #(
        .WIDTH(128),
        .COUNT(8)
    ) estimate_read_select (
        .select(estimate_read),
        .data  (ram_words),
        .out   (estimate_row)
    );

    bw_select #(
        .WIDTH(128),
        .COUNT(8)
    ) equalize_read_select (
        .select(equalize_read),
        .data  (ram_words),
        .out   (equalize_row)
    );

    always @(posedge clk) begin
        est_rd_data <= estimate_row;
        eq_rd_data <= equalize_row;
    end

    // STAGE CYCLES
    reg        estimate_running;
    reg        equalize_running;
    reg [15:0] estimate_cycles;
    reg [15:0] equalize_cycles;
    reg [15:0] estimate_most;
    reg [15:0] equalize_most;

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_running <= 1'b0;
            equalize_running <= 1'b0;
            estimate_most <= 16'd0;
            equalize_most <= 16'd0;
        end else begin
            if (estimate_handshake)
                estimate_running <= 1'b1;
            else if (est_done_valid)
                estimate_running <= 1'b0;
            if (est_done_valid & estimate_running & (estimate_cycles > estimate_most))
                estimate_most <= estimate_cycles;

            if (equalize_handshake)
                equalize_running <= 1'b1;
            else if (eq_done_valid)
                equalize_running <= 1'b0;
            if (eq_done_valid & equalize_running & (equalize_cycles > equalize_most))
                equalize_most <= equalize_cycles;
        end
    end

    always @(posedge clk) begin
        if (estimate_handshake)
            estimate_cycles <= 16'd1;
        else if (estimate_running & ~&estimate_cycles)
            estimate_cycles <= estimate_cycles + 16'd1;
        if (equalize_handshake)
            equalize_cycles <= 16'd1;
        else if (equalize_running & ~&equalize_cycles)
            equalize_cycles <= equalize_cycles + 16'd1;
    end

    // PLAN STREAM
    // The plan inputs go straight into the input register and plan_tready
    // depends on registers only, because the port budget leaves no time for
    // logic at the pins. A beat is decoded in the register and waits there
    // until it can be handled.
    reg plan_open;
    reg plan_busy;                          // a reply or error waits for the report port

    // The port opens one cycle after reset, so that the link-down report of a
    // core reset, which the deskew holds through reset, arises first.
    always @(posedge clk) begin
        if (!rst_n)
            plan_open <= 1'b0;
        else
            plan_open <= 1'b1;
    end

    wire [1:0] plan_kind = plan_data[63:62];
    wire [1:0] plan_carrier = plan_data[61:60];
    wire [5:0] plan_address = plan_data[61:56];
    wire [9:0] plan_length = plan_data[52:43];

    // A beat waits while a queue head is still being compared, so that the
    // drop of a late descriptor arises before the report of any later beat.
    wire plan_room = ~plan_busy & report_room & ~|queue_unsettled;
    wire plan_take = plan_valid & plan_room & ~((plan_kind == 2'd0) & queue_full[plan_carrier]);

    // The register takes a beat when it is empty or its beat leaves in this
    // cycle. plan_tready is also gated by the reset itself, which the core
    // reset synchronizer asserts at once.
    assign plan_tready = plan_open & (~plan_valid | plan_take) & rst_n;

    // The reset reaches plan_valid through plan_tready and the hold term, so
    // plan_tvalid passes only the load mux.
    always @(posedge clk) begin
        if (plan_tready)
            plan_valid <= plan_tvalid;
        else
            plan_valid <= plan_valid & rst_n;
    end

    always @(posedge clk) begin
        if (plan_tready) begin
            plan_data <= plan_tdata;
            plan_last <= plan_tlast;
        end
    end

    // BEAT DECODE
    // A beat that is in the register when a reset comes may still be handled
    // at the first reset edge, which every register and queue it can reach
    // overrides, so the reset stays out of the decode.
    wire length_ok = (plan_length >= 10'd64) & (plan_length <= 10'd512);
    wire register_listed;
    wire [31:0] register_value;

    wire descriptor_take = plan_take & plan_last & (plan_kind == 2'd0) & length_ok;
    wire register_write = plan_take & plan_last & (plan_kind == 2'd1);
    wire register_read = plan_last & (plan_kind == 2'd2) & register_listed;

    reg [3:0] error_code;

    always @(*) begin
        if (!plan_last)
            error_code = 4'd1;
        else if (plan_kind == 2'd3)
            error_code = 4'd3;
        else if (plan_kind == 2'd0)
            error_code = length_ok ? 4'd0 : 4'd4;
        else
            error_code = register_listed ? 4'd0 : 4'd2;
    end

    wire plan_report = plan_take & (register_read | (error_code != 4'd0));

    assign queue_push = {4{descriptor_take}} & (4'b0001 << plan_carrier);

    reg        plan_error;
    reg [3:0]  plan_code;
    reg [5:0]  plan_report_address;
    reg [31:0] plan_value;
    wire       plan_release;

    always @(posedge clk) begin
        if (!rst_n)
            plan_busy <= 1'b0;
        else if (plan_report)
            plan_busy <= 1'b1;
        else if (plan_release)
            plan_busy <= 1'b0;
    end

    // The register value is taken in the cycle after the read beat, which
    // still sees every earlier write and no later one.
    reg plan_reading;

    always @(posedge clk) begin
        if (!rst_n)
            plan_reading <= 1'b0;
        else
            plan_reading <= plan_take & register_read;
    end

    always @(posedge clk) begin
        if (plan_report) begin
            plan_error <= error_code != 4'd0;
            plan_code <= error_code;
            plan_report_address <= (error_code == 4'd2) | register_read ? plan_address : 6'd0;
        end
        if (plan_reading)
            plan_value <= register_value;
    end

    // A read of LANE_ERRORS (0x06) clears the counts at the edge that takes its value.
    // The strobe is decoded from existing flops, so that the change needs spare gates only.
    assign lane_errors_clear = plan_reading & (plan_report_address == 6'h06);

    // REGISTERS
    bw_registers #(
        .FFE_TAPS(FFE_TAPS)
    ) registers (
        .clk             (clk),
        .rst_n           (rst_n),
        .address         (plan_address),
        .listed          (register_listed),
        .write           (register_write),
        .write_data      (plan_data[31:0]),
        .read_address    (plan_report_address),
        .read_value      (register_value),
        .time_now        (time_now),
        .link_status     (link_status),
        .lane_errors     (lane_errors),
        .stage_cycles    ({equalize_most, estimate_most}),
        .cfg_time_base   (cfg_time_base),
        .cfg_link_timeout(cfg_link_timeout),
        .cfg_mu_shift    (cfg_mu_shift),
        .cfg_kp_shift    (cfg_kp_shift),
        .cfg_ki_shift    (cfg_ki_shift),
        .cfg_default_taps(cfg_default_taps)
    );

    // REPORTS
    wire [7:0] buffer_token = ({8{link_fall}} & filling)
                            | ({8{eq_done_valid}} & (8'd1 << eq_done_buffer));

    bw_report report (
        .clk              (clk),
        .rst_n            (rst_n),
        .link_event       (link_report),
        .link_fields      (link_fields),
        .drop_token       (queue_drop),
        .buffer_token     (buffer_token),
        .buffer_start     (allocate),
        .start_carrier    (taker_number),
        .buffer_carrier   (carrier_number),
        .plan_token       (plan_report),
        .room             (report_room),
        .drop_ready       (drop_ready),
        .drop_descriptor  (drop_descriptor),
        .drop_status      (drop_status),
        .buffer_aborted   (aborted),
        .buffer_descriptor(descriptor),
        .buffer_frequency (frequency),
        .plan_error       (plan_error),
        .plan_code        (plan_code),
        .plan_address     (plan_report_address),
        .plan_value       (plan_value),
        .drop_release     (drop_release),
        .buffer_release   (buffer_release),
        .plan_release     (plan_release),
        .rpt_tdata        (rpt_tdata),
        .rpt_tvalid       (rpt_tvalid),
        .rpt_tlast        (rpt_tlast),
        .rpt_tuser        (rpt_tuser),
        .rpt_tready       (rpt_tready)
    );

endmodule
