`timescale 1ns/1ps

module tb_burst_writer;

    localparam FFE_TAPS = 4;
    localparam TAP_BITS = (FFE_TAPS + 3) * 28;
    localparam MAX_EXPECT = 2048;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.625 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // DEVICE
    reg  [63:0]         plan_tdata = 64'd0;
    reg                 plan_tvalid = 1'b0;
    reg                 plan_tlast = 1'b0;
    wire                plan_tready;
    wire [31:0]         rpt_tdata;
    wire                rpt_tvalid;
    wire                rpt_tlast;
    wire                rpt_tuser;
    reg                 rpt_tready = 1'b0;
    reg                 frame_valid = 1'b0;
    reg  [31:0]         frame_time = 32'd0;
    reg  [127:0]        frame_data = 128'd0;
    reg                 link_up = 1'b0;
    reg                 link_event = 1'b0;
    reg  [3:0]          link_event_code = 4'd0;
    reg  [5:0]          link_event_cause = 6'd0;
    reg  [7:0]          link_event_lanes = 8'd0;
    reg  [31:0]         link_status = 32'h0000_0000;
    reg  [31:0]         status_errors = 32'h0000_0000;
    reg  [31:0]         running_errors = 32'h0000_0000;
    wire [31:0]         lane_errors;
    wire                lane_errors_clear;
    wire [31:0]         cfg_time_base;
    wire [15:0]         cfg_link_timeout;
    wire                est_job_valid;
    wire [2:0]          est_job_buffer;
    reg                 est_job_ready = 1'b0;
    reg                 est_rd_req = 1'b0;
    reg  [2:0]          est_rd_buffer = 3'd0;
    reg  [4:0]          est_rd_row = 5'd0;
    wire                est_rd_grant;
    wire [127:0]        est_rd_data;
    reg                 est_done_valid = 1'b0;
    reg  [2:0]          est_done_buffer = 3'd0;
    reg  [15:0]         est_done_freq = 16'd0;
    wire                eq_job_valid;
    reg                 eq_job_ready = 1'b0;
    wire [2:0]          eq_job_buffer;
    wire [1:0]          eq_job_carrier;
    wire [5:0]          eq_job_terminal;
    wire                eq_job_mod;
    wire [9:0]          eq_job_length;
    wire [10:0]         eq_job_tag;
    wire [31:0]         eq_job_time;
    wire [15:0]         eq_job_freq;
    reg                 eq_rd_en = 1'b0;
    reg  [2:0]          eq_rd_buffer = 3'd0;
    reg  [7:0]          eq_rd_row = 8'd0;
    wire [127:0]        eq_rd_data;
    reg                 eq_done_valid = 1'b0;
    reg  [2:0]          eq_done_buffer = 3'd0;
    wire [3:0]          cfg_mu_shift;
    wire [4:0]          cfg_kp_shift;
    wire [4:0]          cfg_ki_shift;
    wire [TAP_BITS-1:0] cfg_default_taps;

    burst_writer #(
        .FFE_TAPS(FFE_TAPS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .plan_tdata      (plan_tdata),
        .plan_tvalid     (plan_tvalid),
        .plan_tlast      (plan_tlast),
        .plan_tready     (plan_tready),
        .rpt_tdata       (rpt_tdata),
        .rpt_tvalid      (rpt_tvalid),
        .rpt_tlast       (rpt_tlast),
        .rpt_tuser       (rpt_tuser),
        .rpt_tready      (rpt_tready),
        .frame_valid     (frame_valid),
        .frame_time      (frame_time),
        .frame_data      (frame_data),
        .link_up         (link_up),
        .link_event      (link_event),
        .link_event_code (link_event_code),
        .link_event_cause(link_event_cause),
        .link_event_lanes(link_event_lanes),
        .link_status     (link_status),
        .lane_errors     (lane_errors),
        .lane_errors_clear(lane_errors_clear),
        .cfg_time_base   (cfg_time_base),
        .cfg_link_timeout(cfg_link_timeout),
        .est_job_valid   (est_job_valid),
        .est_job_buffer  (est_job_buffer),
        .est_job_ready   (est_job_ready),
        .est_rd_req      (est_rd_req),
        .est_rd_buffer   (est_rd_buffer),
        .est_rd_row      (est_rd_row),
        .est_rd_grant    (est_rd_grant),
        .est_rd_data     (est_rd_data),
        .est_done_valid  (est_done_valid),
        .est_done_buffer (est_done_buffer),
        .est_done_freq   (est_done_freq),
        .eq_job_valid    (eq_job_valid),
        .eq_job_ready    (eq_job_ready),
        .eq_job_buffer   (eq_job_buffer),
        .eq_job_carrier  (eq_job_carrier),
        .eq_job_terminal (eq_job_terminal),
        .eq_job_mod      (eq_job_mod),
        .eq_job_length   (eq_job_length),
        .eq_job_tag      (eq_job_tag),
        .eq_job_time     (eq_job_time),
        .eq_job_freq     (eq_job_freq),
        .eq_rd_en        (eq_rd_en),
        .eq_rd_buffer    (eq_rd_buffer),
        .eq_rd_row       (eq_rd_row),
        .eq_rd_data      (eq_rd_data),
        .eq_done_valid   (eq_done_valid),
        .eq_done_buffer  (eq_done_buffer),
        .cfg_mu_shift    (cfg_mu_shift),
        .cfg_kp_shift    (cfg_kp_shift),
        .cfg_ki_shift    (cfg_ki_shift),
        .cfg_default_taps(cfg_default_taps)
    );

    // SAMPLES AND ESTIMATES
    // Carrier c's sample at time t is {c, t[29:0]}, so every row shows where it came from.
    function automatic [31:0] sample(input [1:0] carrier, input [31:0] t);
        sample = {carrier, t[29:0]};
    endfunction

    function automatic [15:0] estimate_of(input [31:0] start);
        estimate_of = start[15:0] ^ 16'h5A5A;
    endfunction

    // TRACE
    // +trace prints the report sources as they arise and are picked.
    reg trace = 1'b0;

    initial
        trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace && dut.report.arrived)
            $display("%0d arrive %b (%0d in use)", cycle, dut.report.arrival, dut.report.group_count);
        if (trace && dut.report.pick)
            $display("%0d pick %b of %b", cycle, dut.report.picked, dut.report.head);
        if (trace && plan_tvalid && plan_tready)
            $display("%0d plan %h", cycle, plan_tdata);
        if (trace && est_job_valid && est_job_ready)
            $display("%0d estimate job %0d", cycle, est_job_buffer);
        if (trace && est_done_valid)
            $display("%0d estimate done %0d", cycle, est_done_buffer);
        if (trace && eq_job_valid && eq_job_ready)
            $display("%0d equalize job %0d", cycle, eq_job_buffer);
        if (trace && eq_done_valid)
            $display("%0d equalize done %0d", cycle, eq_done_buffer);
        if (trace && rpt_tvalid && rpt_tuser && !(last_valid && last_beat[32]))
            $display("%0d report %h on the port", cycle, rpt_tdata);
        if (trace && link_event)
            $display("%0d link event", cycle);
        if (trace && frame_valid && frame_time[3:0] == 4'd0)
            $display("%0d frame %h", cycle, frame_time);
    end

    // ESTIMATOR GRANT
    // A read request is refused only in a cycle where that buffer's RAM is written.
    integer refused = 0;

    always @(posedge clk) begin
        if (rst_n && est_rd_req && !est_rd_grant) begin
            refused = refused + 1;
            if (!dut.row_write[est_rd_buffer])
                fail($sformatf("estimator read of buffer %0d refused without a row write", est_rd_buffer));
        end
    end

    // RESET CHECK
    // No handshake may complete at an edge where reset is asserted.
    always @(posedge clk) begin
        if (!rst_n && plan_tready)
            fail("plan_tready high in reset");
        if (!rst_n && rpt_tvalid)
            fail("rpt_tvalid high in reset");
    end

    // PLAN DRIVER
    reg [64:0] plan_queue [0:4095];         // {last, beat}
    integer    plan_write = 0;
    integer    plan_read = 0;
    integer    plan_accepted = 0;
    integer    plan_gap = 0;
    reg        plan_steady = 1'b0;          // no gaps between beats

    always @(posedge clk) begin
        if (!rst_n) begin
            plan_tvalid <= 1'b0;
        end else begin
            if (plan_tvalid && plan_tready)
                plan_accepted = plan_accepted + 1;
            if (!plan_tvalid || plan_tready) begin
                if (plan_read < plan_write && plan_gap == 0) begin
                    plan_tdata <= plan_queue[plan_read % 4096][63:0];
                    plan_tlast <= plan_queue[plan_read % 4096][64];
                    plan_tvalid <= 1'b1;
                    plan_read = plan_read + 1;
                    plan_gap = plan_steady ? 0 : $urandom % 3;
                end else begin
                    plan_tvalid <= 1'b0;
                    if (plan_gap > 0)
                        plan_gap = plan_gap - 1;
                end
            end
        end
    end

    task automatic plan_beat(input [63:0] beat, input last);
        plan_queue[plan_write % 4096] = {last, beat};
        plan_write = plan_write + 1;
    endtask

    // LINK AND FRAMES
    // The deskew raises link_up with its first frame and drops it with the down event.
    reg        link_running = 1'b0;
    reg        up_request = 1'b0;
    reg        down_request = 1'b0;
    reg        event_request = 1'b0;
    reg [17:0] event_fields = 18'd0;
    reg        jitter = 1'b0;
    integer    frame_wait = 0;
    integer    frames_sent = 0;
    reg [31:0] last_time = 32'd0;

    always @(posedge clk) begin
        frame_valid <= 1'b0;
        link_event <= 1'b0;
        if (!rst_n) begin
            link_up <= 1'b0;
            link_running = 1'b0;
        end else if (down_request) begin
            down_request = 1'b0;
            link_running = 1'b0;
            link_up <= 1'b0;
            link_event <= 1'b1;
            {link_event_code, link_event_lanes, link_event_cause} <= event_fields;
        end else if (event_request) begin
            event_request = 1'b0;
            link_event <= 1'b1;
            {link_event_code, link_event_lanes, link_event_cause} <= event_fields;
        end else if (link_running || up_request) begin
            if (frame_wait > 0) begin
                frame_wait = frame_wait - 1;
            end else begin
                last_time = up_request ? cfg_time_base : last_time + 32'd1;
                frame_valid <= 1'b1;
                frame_time <= last_time;
                for (int c = 0; c < 4; c = c + 1)
                    frame_data[32*c +: 32] <= sample(c[1:0], last_time);
                frames_sent = frames_sent + 1;
                frame_wait = jitter ? 4 + ($urandom % 7) : 7;
                if (up_request) begin
                    up_request = 1'b0;
                    link_running = 1'b1;
                    link_up <= 1'b1;
                    link_event <= 1'b1;
                    {link_event_code, link_event_lanes, link_event_cause} <= {4'd2, 8'd0, 6'd0};
                end
            end
        end
    end

    // EXPECTED REPORTS
    // Reports come in the order of the case file, except that those between
    // "set" and "end_set" may come in any order among themselves.
    reg [95:0] expect_value [0:MAX_EXPECT-1];
    reg [95:0] expect_mask [0:MAX_EXPECT-1];
    integer    expect_beats [0:MAX_EXPECT-1];
    integer    expect_group [0:MAX_EXPECT-1];
    reg        expect_used [0:MAX_EXPECT-1];
    integer    expect_count = 0;
    integer    expect_matched = 0;
    integer    group_adding = 0;
    integer    group_current = 0;
    reg        in_set = 1'b0;

    task automatic add_expect(input [95:0] value, input integer beats);
        expect_value[expect_count] = value;
        expect_mask[expect_count] = {96{1'b1}};
        expect_beats[expect_count] = beats;
        expect_group[expect_count] = group_adding;
        expect_used[expect_count] = 1'b0;
        expect_count = expect_count + 1;
        if (!in_set)
            group_adding = group_adding + 1;
    endtask

    function automatic integer group_left(input integer group);
        integer left = 0;
        for (int i = 0; i < expect_count; i = i + 1)
            if (!expect_used[i] && expect_group[i] == group)
                left = left + 1;
        return left;
    endfunction

    task automatic match_report(input [95:0] value, input integer beats);
        integer found = -1;
        while (group_current < group_adding + 1 && group_left(group_current) == 0)
            group_current = group_current + 1;
        for (int i = 0; i < expect_count; i = i + 1)
            if (found < 0 && !expect_used[i] && expect_group[i] == group_current
                && expect_beats[i] == beats && (expect_value[i] & expect_mask[i]) == (value & expect_mask[i]))
                found = i;
        if (found >= 0) begin
            expect_used[found] = 1'b1;
            expect_matched = expect_matched + 1;
        end else begin
            fail($sformatf("unexpected report %0d beats %h %h %h (group %0d)",
                           beats, value[95:64], value[63:32], value[31:0], group_current));
            for (int i = 0; i < expect_count; i = i + 1)
                if (!expect_used[i] && expect_group[i] == group_current)
                    $display("  waiting for %0d beats %h %h %h", expect_beats[i],
                             expect_value[i][95:64], expect_value[i][63:32], expect_value[i][31:0]);
        end
    endtask

    // LANE_ERRORS CLEAR
    // Each cycle with lane_errors_clear high pairs, in order, with one LANE_ERRORS
    // reply, whose value must be lane_errors of that cycle. With errors_running,
    // lane_errors differs in every cycle, so the pair also fixes the cycle.
    reg        errors_running = 1'b0;
    reg [31:0] clear_values [$];
    integer    clears = 0;

    always @(posedge clk) begin
        if (lane_errors_clear === 1'bx)
            fail("lane_errors_clear unknown");
        if (rst_n && lane_errors_clear) begin
            clear_values.push_back(lane_errors);
            clears = clears + 1;
        end
        running_errors <= {8'hE5, cycle[23:0]};
    end

    assign lane_errors = errors_running ? running_errors : status_errors;

    task automatic check_clear(input [31:0] value);
        reg [31:0] taken;
        if (clear_values.size() == 0) begin
            fail($sformatf("LANE_ERRORS reply %h without lane_errors_clear", value));
            return;
        end
        taken = clear_values.pop_front();
        if (taken != value)
            fail($sformatf("LANE_ERRORS reply %h, lane_errors was %h in the clear cycle", value, taken));
    endtask

    // REPORT MONITOR
    integer    ready_percent = 100;
    reg [31:0] packet [0:2];
    integer    packet_beats = 0;
    reg        last_valid = 1'b0;
    reg        last_ready = 1'b0;
    reg [33:0] last_beat = 34'd0;

    always @(posedge clk) begin
        rpt_tready <= ($urandom % 100) < ready_percent;
        if (rst_n && last_valid && !last_ready
            && (!rpt_tvalid || {rpt_tlast, rpt_tuser, rpt_tdata} != last_beat))
            fail("report beat changed before it was taken");
        last_valid = rst_n && rpt_tvalid;
        last_ready = rpt_tready;
        last_beat = {rpt_tlast, rpt_tuser, rpt_tdata};
        if (!rst_n) begin
            packet_beats = 0;
        end else if (rpt_tvalid && rpt_tready) begin
            if (rpt_tuser != (packet_beats == 0))
                fail("rpt_tuser not on the first beat alone");
            if (packet_beats < 3)
                packet[packet_beats] = rpt_tdata;
            packet_beats = packet_beats + 1;
            if (rpt_tlast) begin
                if (packet_beats > 3)
                    fail("report longer than three beats");
                else
                    match_report({packet[0], packet_beats > 1 ? packet[1] : 32'd0,
                                  packet_beats > 2 ? packet[2] : 32'd0}, packet_beats);
                if (packet_beats == 2 && packet[0] == {4'd3, 22'd0, 6'h06})
                    check_clear(packet[1]);
                packet_beats = 0;
            end
        end
    end

    // JOB ORDER EXPECTATIONS
    reg [33:0] estimate_order [0:255];      // {carrier, start}
    integer    estimate_order_count = 0;
    integer    estimate_order_seen = 0;
    reg [33:0] equalize_order [0:255];
    integer    equalize_order_count = 0;
    integer    equalize_order_seen = 0;

    // ESTIMATOR STAND-IN
    // Takes a job, reads the 32 preamble rows with random gaps, checks every
    // sample, and returns an estimate that the testbench can predict.
    reg        estimate_hold = 1'b0;
    integer    estimate_delay = 40;
    integer    estimate_state = 0;
    reg [2:0]  estimate_buffer;
    integer    estimate_row = 0;
    integer    estimate_checked = 0;
    integer    estimate_wait = 0;
    integer    estimate_start = 0;
    integer    estimate_most = 0;
    integer    estimate_jobs = 0;
    reg [31:0] estimate_first;
    reg [1:0]  estimate_carrier;            // from the first sample, since any buffer can hold any carrier
    reg [1:0]  estimate_pipe_valid = 2'd0;
    integer    estimate_pipe_row [0:1];
    reg [15:0] estimate_result [0:7];
    reg [29:0] estimate_time [0:7];
    reg [1:0]  estimate_source [0:7];

    always @(posedge clk) begin
        est_done_valid <= 1'b0;
        if (!rst_n) begin
            estimate_state = 0;
            est_job_ready <= 1'b0;
            est_rd_req <= 1'b0;
            estimate_pipe_valid = 2'd0;
        end else begin
            // data of a granted request, two edges later
            if (estimate_pipe_valid[1]) begin
                for (int j = 0; j < 4; j = j + 1) begin
                    reg [31:0] got;
                    got = est_rd_data[32*j +: 32];
                    if (estimate_pipe_row[1] == 0 && j == 0) begin
                        estimate_first = got;
                        estimate_carrier = got[31:30];
                    end else if (got != sample(estimate_carrier, estimate_first + 4*estimate_pipe_row[1] + j)) begin
                        fail($sformatf("estimator buffer %0d row %0d sample %0d: %h, expected %h", estimate_buffer,
                                       estimate_pipe_row[1], j, got,
                                       sample(estimate_carrier, estimate_first + 4*estimate_pipe_row[1] + j)));
                    end
                end
                estimate_checked = estimate_checked + 1;
            end
            estimate_pipe_valid[1] = estimate_pipe_valid[0];
            estimate_pipe_row[1] = estimate_pipe_row[0];
            estimate_pipe_valid[0] = est_rd_req && est_rd_grant;
            estimate_pipe_row[0] = estimate_row;
            if (est_rd_req && est_rd_grant)
                estimate_row = estimate_row + 1;

            case (estimate_state)
                0: begin
                    if (est_job_valid && est_job_ready) begin
                        estimate_buffer = est_job_buffer;
                        estimate_row = 0;
                        estimate_checked = 0;
                        estimate_start = cycle;
                        estimate_jobs = estimate_jobs + 1;
                        estimate_state = 1;
                        est_job_ready <= 1'b0;
                    end else begin
                        est_job_ready <= !estimate_hold;
                    end
                end
                1: begin
                    if (estimate_checked == 32) begin
                        if (estimate_order_seen < estimate_order_count) begin
                            if (estimate_order[estimate_order_seen][33:32] != estimate_carrier
                                || estimate_order[estimate_order_seen][29:0] != estimate_first[29:0])
                                fail($sformatf("estimator job %0d is carrier %0d start %h, expected carrier %0d start %h",
                                               estimate_order_seen, estimate_carrier, estimate_first[29:0],
                                               estimate_order[estimate_order_seen][33:32],
                                               estimate_order[estimate_order_seen][31:0]));
                            estimate_order_seen = estimate_order_seen + 1;
                        end
                        estimate_wait = estimate_delay;
                        estimate_state = 2;
                        est_rd_req <= 1'b0;
                    end else if (estimate_row < 32 && ($urandom % 4) != 0) begin
                        est_rd_req <= 1'b1;
                        est_rd_buffer <= estimate_buffer;
                        est_rd_row <= estimate_row[4:0];
                    end else begin
                        est_rd_req <= 1'b0;
                    end
                end
                2: begin
                    if (estimate_wait > 0) begin
                        estimate_wait = estimate_wait - 1;
                    end else begin
                        est_done_valid <= 1'b1;
                        est_done_buffer <= estimate_buffer;
                        est_done_freq <= estimate_first[15:0] ^ 16'h5A5A;
                        estimate_result[estimate_buffer] = estimate_first[15:0] ^ 16'h5A5A;
                        estimate_time[estimate_buffer] = estimate_first[29:0];
                        estimate_source[estimate_buffer] = estimate_carrier;
                        if (cycle + 1 - estimate_start > estimate_most)
                            estimate_most = cycle + 1 - estimate_start;
                        estimate_state = 0;
                    end
                end
            endcase
        end
    end

    // EQUALIZER STAND-IN
    // Takes a job, checks its fields against the estimate, reads every row of
    // the burst and checks each of its 2 x length samples.
    reg        equalize_hold = 1'b0;
    integer    equalize_delay = 30;
    integer    equalize_state = 0;
    reg [2:0]  equalize_buffer;
    reg [1:0]  equalize_carrier;
    reg [31:0] equalize_time;
    integer    equalize_length = 0;
    integer    equalize_row = 0;
    integer    equalize_rows = 0;
    integer    equalize_checked = 0;
    integer    equalize_wait = 0;
    integer    equalize_start = 0;
    integer    equalize_most = 0;
    integer    equalize_jobs = 0;
    reg [1:0]  equalize_pipe_valid = 2'd0;
    integer    equalize_pipe_row [0:1];

    always @(posedge clk) begin
        eq_done_valid <= 1'b0;
        eq_rd_en <= 1'b0;
        if (!rst_n) begin
            equalize_state = 0;
            eq_job_ready <= 1'b0;
            equalize_pipe_valid = 2'd0;
        end else begin
            if (equalize_pipe_valid[1]) begin
                for (int j = 0; j < 4; j = j + 1) begin
                    integer index;
                    index = 4*equalize_pipe_row[1] + j;
                    if (index < 2*equalize_length
                        && eq_rd_data[32*j +: 32] != sample(equalize_carrier, equalize_time + index))
                        fail($sformatf("equalizer buffer %0d sample %0d: %h, expected %h", equalize_buffer, index,
                                       eq_rd_data[32*j +: 32], sample(equalize_carrier, equalize_time + index)));
                end
                equalize_checked = equalize_checked + 1;
            end
            equalize_pipe_valid[1] = equalize_pipe_valid[0];
            equalize_pipe_row[1] = equalize_pipe_row[0];
            equalize_pipe_valid[0] = eq_rd_en;
            equalize_pipe_row[0] = eq_rd_row;

            case (equalize_state)
                0: begin
                    if (eq_job_valid && eq_job_ready) begin
                        equalize_buffer = eq_job_buffer;
                        equalize_carrier = eq_job_carrier;
                        equalize_time = eq_job_time;
                        equalize_length = eq_job_length;
                        equalize_rows = (2*eq_job_length + 3) / 4;
                        equalize_row = 0;
                        equalize_checked = 0;
                        equalize_start = cycle;
                        equalize_jobs = equalize_jobs + 1;
                        equalize_state = 1;
                        eq_job_ready <= 1'b0;
                        if (eq_job_carrier != estimate_source[eq_job_buffer])
                            fail($sformatf("equalizer job carrier %0d, the estimator read carrier %0d's samples",
                                           eq_job_carrier, estimate_source[eq_job_buffer]));
                        if (eq_job_freq != estimate_result[eq_job_buffer])
                            fail($sformatf("equalizer job frequency %h, estimate was %h", eq_job_freq,
                                           estimate_result[eq_job_buffer]));
                        if (eq_job_time[29:0] != estimate_time[eq_job_buffer])
                            fail($sformatf("equalizer job start %h, estimator saw %h", eq_job_time,
                                           estimate_time[eq_job_buffer]));
                        if (equalize_order_seen < equalize_order_count) begin
                            if (equalize_order[equalize_order_seen] != {eq_job_carrier, eq_job_time})
                                fail($sformatf("equalizer job %0d is carrier %0d start %h, expected carrier %0d start %h",
                                               equalize_order_seen, eq_job_carrier, eq_job_time,
                                               equalize_order[equalize_order_seen][33:32],
                                               equalize_order[equalize_order_seen][31:0]));
                            equalize_order_seen = equalize_order_seen + 1;
                        end
                    end else begin
                        eq_job_ready <= !equalize_hold;
                    end
                end
                1: begin
                    if (equalize_checked == equalize_rows) begin
                        equalize_wait = equalize_delay;
                        equalize_state = 2;
                    end else if (equalize_row < equalize_rows && ($urandom % 5) != 0) begin
                        eq_rd_en <= 1'b1;
                        eq_rd_buffer <= equalize_buffer;
                        eq_rd_row <= equalize_row[7:0];
                        equalize_row = equalize_row + 1;
                    end
                end
                2: begin
                    if (equalize_wait > 0) begin
                        equalize_wait = equalize_wait - 1;
                    end else begin
                        eq_done_valid <= 1'b1;
                        eq_done_buffer <= equalize_buffer;
                        if (cycle + 1 - equalize_start > equalize_most)
                            equalize_most = cycle + 1 - equalize_start;
                        equalize_state = 0;
                    end
                end
            endcase
        end
    end

    // CASE FILE
    string  case_name;
    string  line;
    string  command;
    integer file;
    integer fields;
    integer a1;
    integer a2;
    integer a3;
    integer a4;
    integer a5;
    integer a6;
    reg [31:0] h1;
    reg [31:0] h2;
    reg [31:0] h3;
    reg [63:0] wide;

    task automatic step;
        @(posedge clk);
        #0.1;
    endtask

    // A beat that the port has taken can still wait in the writer's input register.
    task automatic wait_until_drained;
        integer limit;
        limit = 400000;
        while (limit > 0 && (plan_read < plan_write || plan_tvalid || dut.plan_valid || group_left_any() > 0)) begin
            step();
            limit = limit - 1;
        end
        if (limit == 0)
            fail($sformatf("drain timed out with %0d reports outstanding", group_left_any()));
    endtask

    function automatic integer group_left_any;
        integer left = 0;
        for (int i = 0; i < expect_count; i = i + 1)
            if (!expect_used[i])
                left = left + 1;
        return left;
    endfunction

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("ERROR: no +case=FILE");
            $finish;
        end
        file = $fopen(case_name, "r");
        if (file == 0) begin
            $display("ERROR: cannot open %s", case_name);
            $finish;
        end

        rst_n = 1'b0;
        repeat (5) step();
        rst_n = 1'b1;

        while ($fgets(line, file) > 0) begin
            fields = $sscanf(line, "%s", command);
            if (fields < 1 || command.substr(0, 0) == "#")
                continue;

            case (command)
                "reset": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    rst_n = 1'b0;
                    link_running = 1'b0;
                    up_request = 1'b0;
                    plan_read = plan_write;
                    repeat (a1) step();
                    plan_accepted = plan_write;     // beats cut by the reset are gone
                    clear_values.delete();
                    rst_n = 1'b1;
                end
                "up": up_request = 1'b1;
                "down": begin
                    void'($sscanf(line, "%s %h %h", command, h1, h2));
                    event_fields = {4'd0, h2[7:0], h1[5:0]};
                    down_request = 1'b1;
                    step();
                end
                "event": begin
                    void'($sscanf(line, "%s %h %h %h", command, h1, h2, h3));
                    event_fields = {h1[3:0], h3[7:0], h2[5:0]};
                    event_request = 1'b1;
                    step();
                end
                "beat": begin
                    void'($sscanf(line, "%s %h %d", command, wide, a1));
                    plan_beat(wide, a1[0]);
                end
                "desc": begin
                    void'($sscanf(line, "%s %d %d %d %d %d %h", command, a1, a2, a3, a4, a5, h1));
                    plan_beat({2'b00, a1[1:0], a2[0], a3[5:0], a4[9:0], a5[10:0], h1}, 1'b1);
                end
                "write": begin
                    void'($sscanf(line, "%s %h %h", command, h1, h2));
                    plan_beat({2'b01, h1[5:0], 24'd0, h2}, 1'b1);
                end
                "read": begin
                    void'($sscanf(line, "%s %h", command, h1));
                    plan_beat({2'b10, h1[5:0], 56'd0}, 1'b1);
                end
                "wait": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    repeat (a1) step();
                end
                "wait_time": begin
                    void'($sscanf(line, "%s %h", command, h1));
                    a1 = 400000;
                    while (a1 > 0 && !(frame_valid && frame_time == h1)) begin
                        step();
                        a1 = a1 - 1;
                    end
                    if (a1 == 0)
                        fail($sformatf("time %h never came", h1));
                end
                "drain": wait_until_drained();
                "set": in_set = 1'b1;
                "end_set": begin
                    in_set = 1'b0;
                    group_adding = group_adding + 1;
                end
                "expect_burst": begin
                    void'($sscanf(line, "%s %d %d %d %d %d %h %d", command, a1, a2, a3, a4, a5, h1, a6));
                    add_expect({4'd1, a1[1:0], a2[0], a3[5:0], a4[10:0], 5'd0, a5[2:0],
                                h1,
                                a5 == 0 ? estimate_of(h1) : 16'd0, 6'd0, a6[9:0]}, 3);
                end
                "expect_link": begin
                    void'($sscanf(line, "%s %h %h %h", command, h1, h2, h3));
                    add_expect({4'd2, h1[3:0], h3[7:0], 2'd0, h2[5:0], 8'd0, 64'd0}, 1);
                end
                "expect_reg": begin
                    void'($sscanf(line, "%s %h %h", command, h1, h2));
                    add_expect({4'd3, 22'd0, h1[5:0], h2, 32'd0}, 2);
                end
                "expect_reg_any": begin
                    // the value is checked against the clear cycle
                    void'($sscanf(line, "%s %h", command, h1));
                    add_expect({4'd3, 22'd0, h1[5:0], 64'd0}, 2);
                    expect_mask[expect_count - 1] = {32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF};
                end
                "errors_running": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    errors_running = a1[0];
                end
                "expect_stage": begin
                    h1 = equalize_most > 65535 ? 32'hFFFF : equalize_most;
                    h2 = estimate_most > 65535 ? 32'hFFFF : estimate_most;
                    add_expect({4'd3, 22'd0, 6'h07, h1[15:0], h2[15:0], 32'd0}, 2);
                    $display("stage cycles: estimator %0d, equalizer %0d", estimate_most, equalize_most);
                end
                "expect_error": begin
                    void'($sscanf(line, "%s %h %h", command, h1, h2));
                    add_expect({4'd15, h1[3:0], 18'd0, h2[5:0], 64'd0}, 1);
                end
                "expect_est": begin
                    void'($sscanf(line, "%s %d %h", command, a1, h1));
                    estimate_order[estimate_order_count] = {a1[1:0], h1};
                    estimate_order_count = estimate_order_count + 1;
                end
                "expect_eq": begin
                    void'($sscanf(line, "%s %d %h", command, a1, h1));
                    equalize_order[equalize_order_count] = {a1[1:0], h1};
                    equalize_order_count = equalize_order_count + 1;
                end
                "ready": void'($sscanf(line, "%s %d", command, ready_percent));
                "est_hold": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    estimate_hold = a1[0];
                end
                "eq_hold": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    equalize_hold = a1[0];
                end
                "est_delay": void'($sscanf(line, "%s %d", command, estimate_delay));
                "eq_delay": void'($sscanf(line, "%s %d", command, equalize_delay));
                "jitter": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    jitter = a1[0];
                end
                "blocked": begin
                    void'($sscanf(line, "%s %d", command, a1));
                    a2 = plan_accepted;
                    repeat (a1) begin
                        step();
                        if (!plan_tvalid)
                            fail("blocked: no beat waiting");
                    end
                    if (plan_accepted != a2)
                        fail("blocked: a beat was taken");
                end
                "pending": begin
                    // beats of the case that the port has not taken yet
                    void'($sscanf(line, "%s %d", command, a1));
                    if (plan_write - plan_accepted != a1)
                        fail($sformatf("pending: %0d beats not taken, expected %0d", plan_write - plan_accepted, a1));
                end
                "stream": begin
                    // back-to-back writes to one register must be taken one per cycle
                    void'($sscanf(line, "%s %d %h %h", command, a1, h1, h2));
                    wait_until_drained();
                    plan_steady = 1'b1;
                    a2 = plan_accepted;
                    for (int i = 0; i < a1; i = i + 1)
                        plan_beat({2'b01, h1[5:0], 24'd0, h2 + i}, 1'b1);
                    a3 = 1000;
                    while (a3 > 0 && plan_accepted == a2) begin
                        step();
                        a3 = a3 - 1;
                    end
                    a4 = cycle;
                    while (a3 > 0 && plan_accepted < a2 + a1) begin
                        step();
                        a3 = a3 - 1;
                    end
                    if (a3 == 0)
                        fail("stream: beats not taken");
                    else if (cycle - a4 != a1 - 1)
                        fail($sformatf("stream: %0d beats took %0d cycles", a1, cycle - a4 + 1));
                    plan_steady = 1'b0;
                end
                "check_out": begin
                    void'($sscanf(line, "%s %d %h", command, a1, h1));
                    case (a1)
                        0: h2 = cfg_time_base;
                        1: h2 = {16'd0, cfg_link_timeout};
                        2: h2 = {28'd0, cfg_mu_shift};
                        3: h2 = {27'd0, cfg_kp_shift};
                        4: h2 = {27'd0, cfg_ki_shift};
                        default: h2 = {4'd0, cfg_default_taps[28*(a1-8) +: 28]};
                    endcase
                    if (h2 != h1)
                        fail($sformatf("output %0d is %h, expected %h", a1, h2, h1));
                end
                "status": begin
                    void'($sscanf(line, "%s %h %h", command, h1, h2));
                    link_status = h1;
                    status_errors = h2;
                end
                default: fail($sformatf("unknown command %s", command));
            endcase
        end

        wait_until_drained();
        repeat (50) step();
        if (group_left_any() > 0)
            fail($sformatf("%0d expected reports missing", group_left_any()));
        if (estimate_order_seen != estimate_order_count)
            fail($sformatf("%0d of %0d estimator jobs seen", estimate_order_seen, estimate_order_count));
        if (equalize_order_seen != equalize_order_count)
            fail($sformatf("%0d of %0d equalizer jobs seen", equalize_order_seen, equalize_order_count));
        if (clear_values.size() != 0)
            fail($sformatf("%0d lane_errors_clear cycles without a LANE_ERRORS reply", clear_values.size()));
        $display("%s: %0d reports, %0d estimator jobs, %0d equalizer jobs, %0d refused reads, %0d lane error clears, %0d cycles",
                 case_name, expect_matched, estimate_jobs, equalize_jobs, refused, clears, cycle);
        if (errors == 0)
            $display("PASS %s", case_name);
        else
            $display("FAIL %s (%0d errors)", case_name, errors);
        $finish;
    end

endmodule
