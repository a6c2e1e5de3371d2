`timescale 1ns/1ps

// The vector folder, relative to the project root. Release 1.2 reads the
// vectors of its patched copy.
`ifndef BENCH_VECTORS
`define BENCH_VECTORS "tests/cases/bench/"
`endif

// Self-checking top-level testbench: plays the JESD204B transmitter and the burst controller
module greigite_bdm_tb;

    localparam int MAX_FRAMES = 16384;
    localparam int MAX_OPS = 2048;
    localparam int MAX_REPORTS = 4096;
    localparam int MAX_PACKETS = 1024;
    localparam int MAX_BEATS = 65536;
    localparam int MAX_SESSIONS = 64;
    localparam int MAX_IDLE = 256;
    localparam int GROUPS = 8;
    localparam int IDLE_LIMIT = 20000;

    localparam int OP_PLAN = 1;
    localparam int OP_WAIT_TX = 2;
    localparam int OP_WAIT_CYCLES = 3;
    localparam int OP_WAIT_LINKUP = 4;
    localparam int OP_CORE_RESET = 5;
    localparam int OP_LANE_RESET = 6;
    localparam int OP_WAIT_IDLE = 7;
    localparam int OP_READY = 8;
    localparam int OP_STALL = 9;
    localparam int OP_IGNORE_RESTARTS = 10;
    localparam int OP_PHY_QUIET = 11;
    localparam int OP_INJECT = 12;
    localparam int OP_END = 13;
    localparam int OP_HOLD_REPORTS = 14;
    localparam int OP_CHECK_ERRORS = 15;
    localparam int OP_RESTART_DELAY = 16;
    localparam int OP_LANE_PULSE = 17;
    localparam int OP_LANE_RESETS = 18;
    localparam int OP_LANE_CLOCKS = 19;
    localparam int OP_LANE_PHASE = 20;

    // VECTORS
    string        test_name;
    real          period_ns;
    logic [127:0] ops [0:MAX_OPS-1];
    logic [255:0] expected_reports [0:MAX_REPORTS-1];
    logic [127:0] expected_packets [0:MAX_PACKETS-1];
    logic [63:0]  expected_beats [0:MAX_BEATS-1];
    logic [16:0]  expected_bits [0:MAX_BEATS-1];     // line flag, check mask, transmitted bits
    logic [127:0] session_table [0:MAX_SESSIONS-1];
    logic [143:0] idle_table [0:MAX_IDLE-1];
    logic [31:0]  meta [0:31];
    int           op_count;
    int           report_count;
    int           packet_count;
    int           group_start [0:GROUPS];
    int           session_count;

    // DUT PORTS
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic [3:0]   lane_clk = 4'h0;
    logic [3:0]   lane_rst_n = 4'h0;
    logic [31:0]  lane_data [0:3];
    logic [3:0]   lane_ctrl [0:3];
    logic [3:0]   lane_valid;
    logic [63:0]  plan_tdata = 64'h0;
    logic         plan_tvalid = 1'b0;
    logic         plan_tlast = 1'b1;
    wire          plan_tready;
    wire  [31:0]  rpt_tdata;
    wire          rpt_tvalid;
    wire          rpt_tlast;
    wire          rpt_tuser;
    logic         rpt_tready = 1'b1;
    wire  [63:0]  soft_tdata;
    wire          soft_tvalid;
    wire          soft_tlast;
    wire          soft_tuser;
    logic         soft_tready = 1'b1;
    wire  [15:0]  scan_out;

    greigite_bdm dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane0_clk  (lane_clk[0]),
        .lane0_rst_n(lane_rst_n[0]),
        .lane0_data (lane_data[0]),
        .lane0_ctrl (lane_ctrl[0]),
        .lane0_valid(lane_valid[0]),
        .lane1_clk  (lane_clk[1]),
        .lane1_rst_n(lane_rst_n[1]),
        .lane1_data (lane_data[1]),
        .lane1_ctrl (lane_ctrl[1]),
        .lane1_valid(lane_valid[1]),
        .lane2_clk  (lane_clk[2]),
        .lane2_rst_n(lane_rst_n[2]),
        .lane2_data (lane_data[2]),
        .lane2_ctrl (lane_ctrl[2]),
        .lane2_valid(lane_valid[2]),
        .lane3_clk  (lane_clk[3]),
        .lane3_rst_n(lane_rst_n[3]),
        .lane3_data (lane_data[3]),
        .lane3_ctrl (lane_ctrl[3]),
        .lane3_valid(lane_valid[3]),
        .plan_tdata (plan_tdata),
        .plan_tvalid(plan_tvalid),
        .plan_tlast (plan_tlast),
        .plan_tready(plan_tready),
        .rpt_tdata  (rpt_tdata),
        .rpt_tvalid (rpt_tvalid),
        .rpt_tlast  (rpt_tlast),
        .rpt_tuser  (rpt_tuser),
        .rpt_tready (rpt_tready),
        .soft_tdata (soft_tdata),
        .soft_tvalid(soft_tvalid),
        .soft_tlast (soft_tlast),
        .soft_tuser (soft_tuser),
        .soft_tready(soft_tready),
        .scan_en    (1'b0),
        .scan_in    (16'h0),
        .scan_out   (scan_out)
    );

    // SHARED STATE
    int           errors = 0;
    int           core_cycle = 0;
    int           epoch = 0;
    int           restart_count = 0;
    int           link_ups = 0;
    int           ignore_restarts = 0;
    int           restart_delay = 0;
    int           restarts_asked = 0;
    logic         phy_quiet = 1'b0;
    int           inject_session [0:3];
    int           inject_frame [0:3];
    int           inject_count [0:3];
    int           inject_stride [0:3];
    logic [3:0]   inject_kind [0:3];
    logic         report_random = 1'b0;
    logic         soft_random = 1'b0;
    int           ready_percent = 100;
    logic [1:0]   stall_request = 2'b00;
    logic [1:0]   stall_active = 2'b00;
    int           report_hold_end = 0;
    logic [3:0]   lane_in_reset = 4'hF;
    int           tx_session [0:3];
    int           tx_frame [0:3];
    int           tx_index [0:3];
    int           stamp [0:MAX_FRAMES-1];

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.2f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    endtask

    // CLOCKS
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.25;
        trace = $test$plusargs("trace");
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // Each lane clock keeps its own phase until a phase step moves it. A stopped clock stays low
    // and starts again on its own grid.
    logic [3:0]   lane_clock_stop = 4'h0;
    logic [3:0]   lane_stop_after_edge = 4'h0;
    real          lane_phase_step [0:3] = '{0.0, 0.0, 0.0, 0.0};

    for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
        initial begin
            #(lane == 0 ? 0.3 : lane == 1 ? 5.5 : lane == 2 ? 5.7 : 8.3);
            forever begin
                #5.0;
                if (lane_clk[lane]) begin
                    lane_clk[lane] = 1'b0;
                end else if (!lane_clock_stop[lane]) begin
                    lane_clk[lane] = 1'b1;
                    lane_clock_stop[lane] = lane_stop_after_edge[lane];
                    lane_stop_after_edge[lane] = 1'b0;
                end
                if (lane_phase_step[lane] > 0.0) begin
                    #(lane_phase_step[lane]);
                    lane_phase_step[lane] = 0.0;
                end
            end
        end
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // TRANSMITTER
    // A restart is handed to the lanes at a common 10 ns mark, so each lane starts at its own
    // clock phase after it and the lane skew is the set delay plus that phase difference.
    logic restart_pending = 1'b0;

    initial begin
        #0.1;
        forever begin
            #10.0;
            if (restart_pending) begin
                restart_pending = 1'b0;
                phy_quiet = 1'b0;
                restart_count++;
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : transmitter
        lane_transmitter #(.LANE(lane)) lane_tx (
            .clk           (lane_clk[lane]),
            .restart_count (restart_count),
            .session_entry (session_table[restart_count > 0 ? restart_count - 1 : 0]),
            .quiet         (phy_quiet),
            .inject_session(inject_session[lane]),
            .inject_frame  (inject_frame[lane]),
            .inject_count  (inject_count[lane]),
            .inject_stride (inject_stride[lane]),
            .inject_kind   (inject_kind[lane]),
            .data          (lane_data[lane]),
            .ctrl          (lane_ctrl[lane]),
            .valid         (lane_valid[lane]),
            .session       (tx_session[lane]),
            .frame         (tx_frame[lane]),
            .sample_index  (tx_index[lane])
        );
    end

    // first transmission of each frame, for the buffer hold
    always @(posedge lane_clk[0]) begin
        if (tx_index[0] >= 0 && tx_index[0] < MAX_FRAMES && stamp[tx_index[0]] == 0)
            stamp[tx_index[0]] <= core_cycle;
    end

    // RESET HANDSHAKE CHECK
    // Values seen at a falling edge hold until the next rising edge, where a transfer would complete.
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            if (plan_tvalid && plan_tready)
                fail("plan beat taken while core_rst_n is low");
            if (rpt_tvalid && rpt_tready)
                fail("report beat taken while core_rst_n is low");
            if (soft_tvalid && soft_tready)
                fail("soft-bit beat taken while core_rst_n is low");
            if (plan_tready || rpt_tvalid || soft_tvalid)
                fail("plan_tready, rpt_tvalid or soft_tvalid high while core_rst_n is low");
        end
    end

    // PLAN READY CHECK
    // Plan inputs change a quarter period after a rising edge, so plan_tready seen an eighth
    // period after the edge and again at the falling edge must agree.
    logic ready_after_edge = 1'b0;
    logic reset_after_edge = 1'b0;

    always @(posedge core_clk) begin
        #(period_ns / 8.0);
        ready_after_edge = plan_tready;
        reset_after_edge = core_rst_n;
    end

    always @(negedge core_clk) begin
        if (core_rst_n && reset_after_edge && plan_tready != ready_after_edge)
            fail($sformatf("plan_tready changed to %0b inside a cycle, with plan_tvalid %0b", plan_tready,
                           plan_tvalid));
    end

    no_transfer_in_reset: assert property (@(posedge core_clk)
        !core_rst_n |-> !((plan_tvalid && plan_tready) || (rpt_tvalid && rpt_tready) || (soft_tvalid && soft_tready)))
        else $error("transfer completed while core_rst_n is low");

    // REPORT AND SOFT-BIT RECEIVERS
    int           group_head [0:GROUPS-1];
    int           packet_head = 0;
    int           last_arrival = 0;
    logic [31:0]  report_beats [0:2];
    int           report_beat_count = 0;
    logic         report_open = 1'b0;
    logic         first_after_reset = 1'b0;
    int           flushed_epoch = 0;
    logic         soft_open = 1'b0;
    int           soft_packet = 0;
    int           soft_beat = 0;
    int           packet_done_cycle [0:MAX_PACKETS-1];
    int           reports_checked = 0;
    int           packets_checked = 0;
    int           llrs_checked = 0;
    int           decisions_checked = 0;
    int           wrong_decisions = 0;
    int           link_events = 0;
    int           figure_cycles = -1;
    int           status_counts [0:15];
    int           lane_error_sum [0:3];
    logic         trace = 1'b0;

    function automatic logic [7:0] report_field(input int index, input int field);
        return expected_reports[index][255 - 8 * field -: 8];
    endfunction

    function automatic logic report_optional(input int index);
        return expected_reports[index][232];
    endfunction

    function automatic logic [31:0] report_word(input int index, input int word);
        return expected_reports[index][223 - 32 * word -: 32];
    endfunction

    task automatic flush_epoch();
        // what the reset cut: only entries marked optional may be missing
        for (int g = 0; g < GROUPS; g++) begin
            while (group_head[g] < group_start[g + 1] && int'(report_field(group_head[g], 1)) < epoch) begin
                if (!report_optional(group_head[g]))
                    fail($sformatf("report %0d (group %0d, first beat %08h) missing before core reset",
                                   group_head[g], g, report_word(group_head[g], 0)));
                group_head[g]++;
            end
        end
        while (packet_head < packet_count && int'(expected_packets[packet_head][127:120]) < epoch) begin
            if (!expected_packets[packet_head][112])
                fail($sformatf("soft packet %0d missing before core reset", packet_head));
            packet_head++;
        end
        flushed_epoch = epoch;
    endtask

    function automatic logic burst_report_matches(input int index);
        return report_beat_count > 1 && ((report_beats[0] ^ report_word(index, 0)) & report_word(index, 3)) == 0
               && report_beats[1] == report_word(index, 1);
    endfunction

    task automatic check_report();
        int          group;
        int          index;
        int          kind;
        int          status;
        logic [31:0] mask;
        logic [31:0] expected;
        logic [31:0] high;
        string       text;

        kind = int'(report_beats[0][31:28]);
        status = int'(report_beats[0][3:0]);
        text = $sformatf("%08h", report_beats[0]);
        for (int b = 1; b < report_beat_count && b < 3; b++)
            text = {text, $sformatf(" %08h", report_beats[b])};

        if (first_after_reset) begin
            first_after_reset = 1'b0;
            if (!(kind == 2 && report_beats[0][27:24] == 4'd0 && report_beats[0][8]))
                fail($sformatf("first report after core reset is %s, not link down with cause [8]", text));
        end

        case (kind)
            1: begin
                group = status == 0 ? 2 : status == 2 ? 7 : (status == 1 || status == 3 || status == 4)
                        ? 3 + int'(report_beats[0][27:26]) : -1;
                if (status < 16)
                    status_counts[status]++;
            end
            2: group = 0;
            3, 15: group = 1;
            default: group = -1;
        endcase
        if (group < 0) begin
            fail($sformatf("report of unknown kind or status: %s", text));
            return;
        end

        index = group_head[group];
        // A burst report that matches a later entry of its group, and not the head, means the
        // entries between are missing. Checking goes on from the matching entry.
        if (kind == 1 && index < group_start[group + 1] && !burst_report_matches(index)) begin
            for (int later = index + 1; later < group_start[group + 1]; later++) begin
                if (int'(report_field(later, 1)) == epoch && burst_report_matches(later)) begin
                    for (int missing = index; missing < later; missing++)
                        if (!report_optional(missing))
                            fail($sformatf("expected report %0d (group %0d, first beat %08h) missing, report %s came in its place",
                                           missing, group, report_word(missing, 0), text));
                    index = later;
                    group_head[group] = later;
                    break;
                end
            end
        end
        if (trace)
            $display("report at core cycle %0d: %s (group %0d, entry %0d)", core_cycle, text, group, index);
        if (index >= group_start[group + 1] || int'(report_field(index, 1)) != epoch) begin
            fail($sformatf("unexpected report %s (group %0d)", text, group));
        end else begin
            if (int'(report_field(index, 3)) != report_beat_count)
                fail($sformatf("report %s has %0d beats, expected %0d", text, report_beat_count,
                               report_field(index, 3)));
            for (int b = 0; b < report_beat_count && b < 3; b++) begin
                expected = report_word(index, b);
                mask = report_word(index, 3 + b);
                high = report_word(index, 6);
                if (b == 1 && (report_field(index, 2) & 8'h08) != 0) begin
                    // two 16-bit fields, each in its own window
                    if (report_beats[1][15:0] < expected[15:0] || report_beats[1][15:0] > high[15:0]
                        || report_beats[1][31:16] < expected[31:16] || report_beats[1][31:16] > high[31:16])
                        fail($sformatf("report %s: fields of %08h outside %08h to %08h", text, report_beats[1],
                                       expected, high));
                end else if (b == 1 && (report_field(index, 2) & 8'h10) != 0) begin
                    // four 8-bit counts, each in its own window
                    for (int k = 0; k < 4; k++)
                        if (report_beats[1][8 * k +: 8] < expected[8 * k +: 8]
                            || report_beats[1][8 * k +: 8] > high[8 * k +: 8])
                            fail($sformatf("report %s: byte %0d of %08h outside %02h to %02h", text, k,
                                           report_beats[1], expected[8 * k +: 8], high[8 * k +: 8]));
                end else if (b == 1 && (report_field(index, 2) & 8'h02) != 0) begin
                    if (report_beats[1] - expected > report_word(index, 6) - expected)
                        fail($sformatf("report %s: value %08h outside %08h to %08h", text, report_beats[1],
                                       expected, report_word(index, 6)));
                end else if ((report_beats[b] & mask) != (expected & mask)) begin
                    fail($sformatf("report %s: beat %0d is %08h, expected %08h under mask %08h", text, b,
                                   report_beats[b], expected, mask));
                end
            end
            if ((report_field(index, 2) & 8'h04) != 0) begin
                figure_cycles = report_beats[1][15:0] > report_beats[1][31:16]
                                ? int'(report_beats[1][15:0]) : int'(report_beats[1][31:16]);
                $display("STAGE_CYCLES %08h: estimator %0d, equalizer %0d cycles", report_beats[1],
                         report_beats[1][15:0], report_beats[1][31:16]);
                $display("FIGURE burst_cycles %0d", figure_cycles);
            end
            if ((report_field(index, 2) & 8'h20) != 0 && report_beat_count > 1)
                for (int k = 0; k < 4; k++)
                    lane_error_sum[k] += int'(report_beats[1][8 * k +: 8]);
            group_head[group]++;
            reports_checked++;
        end

        // the controller's answer to link events
        if (kind == 2) begin
            link_events++;
            $display("link event %0d cause %02h at core cycle %0d: %s", report_beats[0][27:24],
                     report_beats[0][13:8], core_cycle, text);
            if (report_beats[0][27:24] == 4'd1) begin
                if (lane_in_reset != 4'h0)
                    fail("restart request while a lane is in reset");
                if (ignore_restarts > 0) begin
                    ignore_restarts--;
                end else begin
                    // a request past the run's last link session is a surplus, and repeats can go on for ever
                    restarts_asked++;
                    if (restarts_asked > session_count) begin
                        fail($sformatf("restart request %0d, but the run has %0d link sessions", restarts_asked,
                                       session_count));
                        $display("%0d errors", errors);
                        $display("BENCH FAIL");
                        $finish;
                    end
                    restart_later(restart_delay);
                end
            end
            if (report_beats[0][27:24] == 4'd2)
                link_ups++;
        end
    endtask

    // the controller restarts the PHY a set number of core cycles after reading the request
    task automatic restart_later(input int cycles);
        fork
            begin
                repeat (cycles) @(posedge core_clk);
                restart_pending = 1'b1;
            end
        join_none
    endtask

    always @(posedge core_clk) begin
        rpt_tready <= stall_active[1] || core_cycle < report_hold_end ? 1'b0
                      : report_random ? ($urandom % 100 < ready_percent) : 1'b1;
        soft_tready <= stall_active[0] ? 1'b0 : soft_random ? ($urandom % 100 < ready_percent) : 1'b1;
    end

    // Receivers look at the falling edge, where valid and ready already hold their values for the
    // next rising edge.
    always @(negedge core_clk) begin
        logic [63:0] expected;
        logic [127:0] packet;
        int first;
        int length;

        if (!core_rst_n) begin
            report_open = 1'b0;
            report_beat_count = 0;
            soft_open = 1'b0;
            stall_active = 2'b00;
            if (flushed_epoch != epoch) begin
                flush_epoch();
                first_after_reset = 1'b1;
            end
        end else begin
            if ((rpt_tvalid && rpt_tready) || (soft_tvalid && soft_tready))
                last_arrival = core_cycle;

            // report stream
            if (rpt_tvalid && rpt_tready) begin
                if (rpt_tuser) begin
                    if (report_open)
                        fail("report opened inside another report");
                    report_beat_count = 0;
                    report_open = 1'b1;
                    if (stall_request[1] && !rpt_tlast) begin
                        stall_active[1] = 1'b1;
                        stall_request[1] = 1'b0;
                    end
                end else if (!report_open) begin
                    fail($sformatf("report beat %08h outside a packet", rpt_tdata));
                end
                if (report_open) begin
                    if (report_beat_count < 3)
                        report_beats[report_beat_count] = rpt_tdata;
                    report_beat_count++;
                    if (rpt_tlast) begin
                        report_open = 1'b0;
                        check_report();
                    end
                end
            end

            // soft-bit stream
            if (soft_tvalid && soft_tready) begin
                if (soft_tuser) begin
                    if (soft_open)
                        fail("soft packet opened inside another packet");
                    soft_open = 1'b0;
                    // a header that matches a later packet means the packets between are missing
                    if (packet_head < packet_count && soft_tdata != expected_beats[int'(expected_packets[packet_head][111:80])])
                        for (int later = packet_head + 1; later < packet_count; later++)
                            if (int'(expected_packets[later][127:120]) == epoch
                                && soft_tdata == expected_beats[int'(expected_packets[later][111:80])]) begin
                                for (int missing = packet_head; missing < later; missing++)
                                    if (!expected_packets[missing][112])
                                        fail($sformatf("expected soft packet %0d missing, packet with header %016h came in its place",
                                                       missing, soft_tdata));
                                packet_head = later;
                                break;
                            end
                    if (packet_head >= packet_count || int'(expected_packets[packet_head][127:120]) != epoch) begin
                        fail($sformatf("unexpected soft packet, header %016h", soft_tdata));
                    end else begin
                        soft_open = 1'b1;
                        soft_packet = packet_head;
                        soft_beat = 0;
                    end
                    if (stall_request[0] && !soft_tlast) begin
                        stall_active[0] = 1'b1;
                        stall_request[0] = 1'b0;
                    end
                end else if (!soft_open) begin
                    fail($sformatf("soft beat %016h outside a packet", soft_tdata));
                end
                if (soft_open) begin
                    packet = expected_packets[soft_packet];
                    first = int'(packet[111:80]);
                    length = int'(packet[79:64]);
                    if (soft_beat < length) begin
                        expected = expected_beats[first + soft_beat];
                        if (soft_tdata != expected)
                            fail($sformatf("soft packet %0d beat %0d is %016h, expected %016h", soft_packet,
                                           soft_beat, soft_tdata, expected));
                        if (soft_beat > 0) begin
                            llrs_checked += 8;
                            check_decisions(first + soft_beat, soft_tdata);
                        end
                    end
                    soft_beat++;
                    if (soft_tlast || soft_beat > length) begin
                        if (soft_beat != length || !soft_tlast)
                            fail($sformatf("soft packet %0d has tlast after %0d beats, expected %0d", soft_packet,
                                           soft_beat, length));
                        packet_done_cycle[soft_packet] = core_cycle;
                        packet_head = soft_packet + 1;
                        packets_checked++;
                        soft_open = 1'b0;
                    end
                end
            end
        end
    end

    // HARD DECISIONS
    // A zero LLR decides nothing, so it counts as a wrong decision.
    task automatic check_decisions(input int index, input logic [63:0] data);
        logic signed [7:0] value;
        for (int j = 0; j < 8; j++) begin
            if (expected_bits[index][8 + j]) begin
                value = data[8 * j +: 8];
                if (value == 0 || (value < 0) != expected_bits[index][j]) begin
                    wrong_decisions++;
                    fail($sformatf("soft packet %0d beat %0d LLR %0d is %0d, transmitted bit %0d", soft_packet,
                                   soft_beat, j, value, expected_bits[index][j]));
                end
                decisions_checked++;
            end
        end
    endtask

    // CONTROLLER
    // Every input changes a quarter period after a rising edge, away from every clock edge.
    task automatic step();
        @(posedge core_clk);
        #(period_ns / 4.0);
    endtask

    task automatic send_beat(input logic [63:0] beat, input logic last);
        plan_tdata = beat;
        plan_tlast = last;
        plan_tvalid = 1'b1;
        forever begin
            @(negedge core_clk);
            if (core_rst_n && plan_tready)
                break;
        end
        step();
        plan_tvalid = 1'b0;
    endtask

    function automatic logic idle_reached(input int point);
        logic [143:0] need;
        need = idle_table[point];
        for (int g = 0; g < GROUPS; g++)
            if (group_head[g] < int'(need[143 - 16 * g -: 16]))
                return 1'b0;
        return packet_head >= int'(need[15:0]) && !soft_open && !report_open;
    endfunction

    task automatic core_reset(input int cycles, input int next_op);
        step();
        core_rst_n = 1'b0;
        epoch++;
        repeat (cycles - 1) step();
        // the next plan beat is offered during reset and so meets the first cycle after it
        if (next_op < op_count && int'(ops[next_op][127:120]) == OP_PLAN) begin
            plan_tdata = ops[next_op][63:0];
            plan_tlast = ops[next_op][64];
            plan_tvalid = 1'b1;
        end
        step();
        core_rst_n = 1'b1;
    endtask

    task automatic lane_reset(input int lane, input int cycles);
        @(posedge lane_clk[lane]);
        #3.0;
        lane_rst_n[lane] = 1'b0;
        lane_in_reset[lane] = 1'b1;
        repeat (cycles) @(posedge lane_clk[lane]);
        // released on the core clock's input slot, so the next plan beat meets the first core cycle after it
        step();
        lane_rst_n[lane] = 1'b1;
        lane_in_reset[lane] = 1'b0;
    endtask

    // lanes reset together for a time in picoseconds, from and back to the input slot
    task automatic lane_pulse(input logic [3:0] lanes, input int picoseconds);
        lane_rst_n = lane_rst_n & ~lanes;
        lane_in_reset = lane_in_reset | lanes;
        #(picoseconds / 1000.0);
        lane_rst_n = lane_rst_n | lanes;
        lane_in_reset = lane_in_reset & ~lanes;
        step();
    endtask

    // Start or stop lane clocks. A stop can wait for one more rising edge of each lane, so a lane
    // reset asserted just before it reaches the lane's flops once.
    task automatic lane_clocks(input logic [3:0] lanes, input logic run, input logic one_edge);
        if (run) begin
            lane_clock_stop = lane_clock_stop & ~lanes;
        end else if (one_edge) begin
            lane_stop_after_edge = lane_stop_after_edge | lanes;
            while ((lane_clock_stop & lanes) != lanes)
                step();
        end else begin
            lane_clock_stop = lane_clock_stop | lanes;
        end
        step();
    endtask

    task automatic finish_run();
        int hold;
        int index;
        repeat (4000) step();
        for (int g = 0; g < GROUPS; g++)
            for (int i = group_head[g]; i < group_start[g + 1]; i++)
                if (!report_optional(i))
                    fail($sformatf("expected report %0d (group %0d, first beat %08h) never came", i, g,
                                   report_word(i, 0)));
        for (int p = packet_head; p < packet_count; p++)
            if (!expected_packets[p][112])
                fail($sformatf("expected soft packet %0d never came", p));

        hold = -1;
        for (int p = 0; p < packet_count; p++) begin
            if (expected_packets[p][113] && packet_done_cycle[p] > 0) begin
                index = int'(expected_packets[p][63:32]);
                if (stamp[index] > 0 && packet_done_cycle[p] - stamp[index] > hold)
                    hold = packet_done_cycle[p] - stamp[index];
            end
        end

        $display("checked: %0d reports, %0d soft packets, %0d LLR bytes, %0d link events, %0d link-ups",
                 reports_checked, packets_checked, llrs_checked, link_events, link_ups);
        $display("hard decisions against the transmitted bits: %0d checked, %0d wrong", decisions_checked,
                 wrong_decisions);
        $display("burst reports by status: demodulated %0d, late %0d, aborted %0d, link down %0d, overrun %0d",
                 status_counts[0], status_counts[1], status_counts[2], status_counts[3], status_counts[4]);
        if (hold >= 0)
            $display("buffer hold: at most %0d cycles from the transmission of a burst's last sample to the end of its soft packet",
                     hold);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        logic [127:0] op;
        int           code;
        logic [55:0]  argument;
        int           watchdog_us;

        for (int g = 0; g < GROUPS; g++)
            group_head[g] = 0;
        for (int s = 0; s < 16; s++)
            status_counts[s] = 0;
        for (int i = 0; i < MAX_FRAMES; i++)
            stamp[i] = 0;
        for (int lane = 0; lane < 4; lane++) begin
            inject_session[lane] = -1;
            inject_frame[lane] = -1;
            inject_count[lane] = 0;
            inject_stride[lane] = 1;
            inject_kind[lane] = 4'h0;
            lane_error_sum[lane] = 0;
        end

        #0.1;
        $readmemh({`BENCH_VECTORS, test_name, "/meta.hex"}, meta);
        $readmemh({`BENCH_VECTORS, test_name, "/ops.hex"}, ops);
        $readmemh({`BENCH_VECTORS, test_name, "/reports.hex"}, expected_reports);
        $readmemh({`BENCH_VECTORS, test_name, "/packets.hex"}, expected_packets);
        $readmemh({`BENCH_VECTORS, test_name, "/soft.hex"}, expected_beats);
        $readmemh({`BENCH_VECTORS, test_name, "/bits.hex"}, expected_bits);
        $readmemh({`BENCH_VECTORS, test_name, "/sessions.hex"}, session_table);
        $readmemh({`BENCH_VECTORS, test_name, "/idle.hex"}, idle_table);
        op_count = int'(meta[0]);
        report_count = int'(meta[1]);
        packet_count = int'(meta[2]);
        watchdog_us = int'(meta[6]);
        session_count = int'(meta[5]);
        for (int g = 0; g <= GROUPS; g++)
            group_start[g] = int'(meta[10 + g]);
        for (int g = 0; g < GROUPS; g++)
            group_head[g] = group_start[g];
        for (int p = 0; p < MAX_PACKETS; p++)
            packet_done_cycle[p] = 0;
        for (int b = 0; b < int'(meta[3]); b++)
            if (expected_bits[b][16] !== 1'b1) begin
                fail($sformatf("bits.hex has no line for soft beat %0d", b));
                break;
            end
        $display("run %s: %0d operations, %0d reports and %0d soft packets expected, core clock %0.3f ns",
                 test_name, op_count, report_count, packet_count, period_ns);

        fork
            begin
                #(watchdog_us * 1000.0);
                errors++;
                $display("ERROR at %0.2f ns (core cycle %0d): watchdog, run still going after %0d us; %0d errors",
                         $realtime, core_cycle, watchdog_us, errors);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // Power-up: lanes leave reset first, and the core stays in reset until the first operation.
        // A run may instead start with the lane clocks stopped and the lanes held in reset.
        if (meta[19][0]) begin
            lane_clock_stop = 4'hF;
        end else begin
            repeat (6) @(posedge lane_clk[3]);
            lane_rst_n = 4'hF;
            lane_in_reset = 4'h0;
        end
        step();

        for (int n = 0; n < op_count; n++) begin
            op = ops[n];
            code = int'(op[127:120]);
            argument = op[119:64];
            if (trace)
                $display("operation %0d at core cycle %0d, transmitter session %0d frame %0d: %032h", n, core_cycle,
                         tx_session[0], tx_frame[0], op);
            case (code)
                OP_PLAN: begin
                    send_beat(op[63:0], op[64]);
                    if (argument[1] && tx_frame[0] < int'(argument[47:16]))
                        fail($sformatf("plan beat %016h taken at frame %0d while the descriptor ahead of it waited for its queue until frame %0d",
                                       op[63:0], tx_frame[0], argument[47:16]));
                    if (argument[2] && tx_frame[0] >= int'(argument[47:16]))
                        fail($sformatf("descriptor %016h taken at frame %0d, not while its queue was full until frame %0d",
                                       op[63:0], tx_frame[0], argument[47:16]));
                end
                OP_WAIT_TX: begin
                    if (tx_session[0] > int'(argument[47:32]) || (tx_session[0] == int'(argument[47:32])
                        && tx_frame[0] > int'(argument[31:0]) + int'(argument[55:48])))
                        fail($sformatf("schedule slip: operation %0d waits for session %0d frame %0d, transmitter at session %0d frame %0d",
                                       n, argument[47:32], argument[31:0], tx_session[0], tx_frame[0]));
                    while (tx_session[0] < int'(argument[47:32])
                           || (tx_session[0] == int'(argument[47:32]) && tx_frame[0] < int'(argument[31:0])))
                        step();
                end
                OP_WAIT_CYCLES: repeat (int'(argument)) step();
                OP_WAIT_LINKUP: begin
                    while (link_ups < int'(argument))
                        step();
                end
                OP_CORE_RESET: core_reset(int'(argument), n + 1);
                OP_LANE_RESET: lane_reset(int'(argument[1:0]), int'(argument[47:16]));
                OP_WAIT_IDLE: begin
                    // a wait that sees nothing arrive for this long has lost an expected report or packet
                    while (!idle_reached(int'(argument))) begin
                        if (core_cycle - last_arrival > IDLE_LIMIT) begin
                            fail($sformatf("wait point %0d: nothing arrived for %0d cycles", argument, IDLE_LIMIT));
                            break;
                        end
                        step();
                    end
                end
                OP_READY: begin
                    report_random = argument[0];
                    soft_random = argument[1];
                    ready_percent = int'(argument[15:8]);
                end
                OP_STALL: begin
                    stall_request[argument[0]] = 1'b1;
                    while (!stall_active[argument[0]])
                        step();
                end
                OP_IGNORE_RESTARTS: ignore_restarts = int'(argument);
                OP_PHY_QUIET: phy_quiet = argument[0];
                OP_INJECT: begin
                    inject_kind[argument[1:0]] = 4'(argument[7:4]);
                    inject_frame[argument[1:0]] = int'(argument[47:16]);
                    inject_count[argument[1:0]] = int'(op[31:0]);
                    inject_stride[argument[1:0]] = int'(op[63:32]);
                    inject_session[argument[1:0]] = tx_session[0];
                end
                OP_HOLD_REPORTS: report_hold_end = core_cycle + int'(argument[31:0]);
                OP_CHECK_ERRORS: begin
                    // counted LANE_ERRORS reads since the last check against the errors sent between them
                    for (int k = 0; k < 4; k++) begin
                        $display("lane %0d: LANE_ERRORS reads add up to %0d, errors sent %0d", k, lane_error_sum[k],
                                 op[16 * k +: 16]);
                        if (lane_error_sum[k] != int'(op[16 * k +: 16]))
                            fail($sformatf("LANE_ERRORS reads of lane %0d add up to %0d, but %0d errors were sent",
                                           k, lane_error_sum[k], op[16 * k +: 16]));
                        lane_error_sum[k] = 0;
                    end
                end
                OP_RESTART_DELAY: restart_delay = int'(argument);
                OP_LANE_PULSE: lane_pulse(4'(argument[3:0]), int'(argument[47:16]));
                OP_LANE_RESETS: begin
                    if (argument[4]) begin
                        lane_rst_n = lane_rst_n | 4'(argument[3:0]);
                        lane_in_reset = lane_in_reset & ~4'(argument[3:0]);
                    end else begin
                        lane_rst_n = lane_rst_n & ~4'(argument[3:0]);
                        lane_in_reset = lane_in_reset | 4'(argument[3:0]);
                    end
                end
                OP_LANE_CLOCKS: lane_clocks(4'(argument[3:0]), argument[4], argument[5]);
                OP_LANE_PHASE: lane_phase_step[argument[1:0]] = real'(argument[47:16]) / 1000.0;
                OP_END: finish_run();
                default: fail($sformatf("unknown operation %0d", code));
            endcase
        end
        finish_run();
    end

endmodule
