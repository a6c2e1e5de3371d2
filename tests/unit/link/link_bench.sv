// Lane path testbench: PHY lanes from the link model, a restart responder and a frame checker.
`timescale 1ps/1ps

module link_bench;

    localparam MAX_WORDS = 16384;
    localparam MAX_FRAMES = 16384;
    localparam [31:0] IDLE_WORD = 32'hBCBCBCBC;

    // CLOCKS
    // Four unrelated lane clocks near 100 MHz and the 800 MHz core clock. A stopped
    // lane clock stays low and restarts with a whole high phase.
    logic       core_clk = 1'b0;
    logic [3:0] lane_clk = 4'd0;
    logic [3:0] lane_clock_on = 4'hF;

    always #625 core_clk = ~core_clk;
    initial begin #1300; forever #5000 lane_clk[0] = ~lane_clk[0] & lane_clock_on[0]; end
    initial begin #3700; forever #5001 lane_clk[1] = ~lane_clk[1] & lane_clock_on[1]; end
    initial begin #7100; forever #4999 lane_clk[2] = ~lane_clk[2] & lane_clock_on[2]; end
    initial begin #2900; forever #5002 lane_clk[3] = ~lane_clk[3] & lane_clock_on[3]; end

    // DEVICE
    logic         core_rst_n = 1'b0;
    logic [3:0]   lane_rst_n = 4'd0;
    logic [31:0]  lane_data [4];
    logic [3:0]   lane_ctrl [4];
    logic [3:0]   lane_valid = 4'd0;
    logic [31:0]  cfg_time_base = 32'd0;
    logic [15:0]  cfg_link_timeout = 16'd64;
    logic         lane_errors_clear = 1'b0;

    wire          frame_valid;
    wire [31:0]   frame_time;
    wire [127:0]  frame_data;
    wire          link_up;
    wire          link_event;
    wire [3:0]    link_event_code;
    wire [5:0]    link_event_cause;
    wire [7:0]    link_event_lanes;
    wire [31:0]   link_status;
    wire [31:0]   lane_errors;

    link_harness dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lane0_clk       (lane_clk[0]),
        .lane0_rst_n     (lane_rst_n[0]),
        .lane0_data      (lane_data[0]),
        .lane0_ctrl      (lane_ctrl[0]),
        .lane0_valid     (lane_valid[0]),
        .lane1_clk       (lane_clk[1]),
        .lane1_rst_n     (lane_rst_n[1]),
        .lane1_data      (lane_data[1]),
        .lane1_ctrl      (lane_ctrl[1]),
        .lane1_valid     (lane_valid[1]),
        .lane2_clk       (lane_clk[2]),
        .lane2_rst_n     (lane_rst_n[2]),
        .lane2_data      (lane_data[2]),
        .lane2_ctrl      (lane_ctrl[2]),
        .lane2_valid     (lane_valid[2]),
        .lane3_clk       (lane_clk[3]),
        .lane3_rst_n     (lane_rst_n[3]),
        .lane3_data      (lane_data[3]),
        .lane3_ctrl      (lane_ctrl[3]),
        .lane3_valid     (lane_valid[3]),
        .cfg_time_base   (cfg_time_base),
        .cfg_link_timeout(cfg_link_timeout),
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
        .lane_errors_clear(lane_errors_clear)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t ns: %s", $time / 1000, message);
    endtask

    // RESTART RESPONDER
    // The controller restarts the link through the PHY a fixed time after every restart
    // request, however many are outstanding. Lane N starts each restart that much later
    // again (restart_skew), as a PHY with lane skew would.
    int     ignore_restarts = 0;
    longint restart_latency = 400000;
    longint restart_skew [4] = '{0, 0, 0, 0};
    longint restart_times [$];

    always @(posedge core_clk) begin
        if (link_event && link_event_code == 4'd1) begin
            if (ignore_restarts > 0)
                ignore_restarts--;
            else
                restart_times.push_back($time + restart_latency);
        end
    end

    // PHY LANES
    // Each lane sends /K/ until a restart and then replays its stream from the start.
    int word_count [4];

    generate
        for (genvar n = 0; n < 4; n++) begin : phy
            logic [36:0] words [MAX_WORDS];
            int          index = 0;
            bit          streaming = 0;
            int          restarts = 0;

            initial begin
                string path;
                if (!$value$plusargs($sformatf("words%0d=%%d", n), word_count[n]))
                    word_count[n] = 0;
                void'($value$plusargs("dir=%s", path));
                $readmemh({path, $sformatf("/lane%0d.hex", n)}, words);
            end

            always @(posedge lane_clk[n]) begin
                if (restarts < restart_times.size() && $time >= restart_times[restarts] + restart_skew[n]) begin
                    restarts++;
                    streaming = 1;
                    index = 0;
                end
                if (streaming && index < word_count[n]) begin
                    lane_data[n] <= words[index][31:0];
                    lane_ctrl[n] <= words[index][35:32];
                    lane_valid[n] <= words[index][36];
                    index++;
                end else begin
                    if (streaming && index == word_count[n]) begin
                        fail($sformatf("lane %0d stream exhausted", n));
                        index++;
                    end
                    lane_data[n] <= IDLE_WORD;
                    lane_ctrl[n] <= 4'hF;
                    lane_valid[n] <= 1'b1;
                end
            end
        end
    endgenerate

    // FRAME CHECK
    logic [127:0] expected [MAX_FRAMES];
    int           frame_count;
    int           frame_index = 0;
    int           frames_checked = 0;
    logic [31:0]  session_base;
    logic         link_up_before = 1'b0;

    initial begin
        string path;
        void'($value$plusargs("frames=%d", frame_count));
        void'($value$plusargs("dir=%s", path));
        $readmemh({path, "/frames.hex"}, expected);
    end

    always @(posedge core_clk) begin
        if (link_event && link_event_code == 4'd2) begin
            frame_index = 0;
            session_base = cfg_time_base;
        end
        if (frame_valid) begin
            if (!link_up)
                fail("frame released while the link is down");
            if (frame_index >= frame_count)
                fail($sformatf("frame %0d beyond the expected frames", frame_index));
            else if (frame_data !== expected[frame_index])
                fail($sformatf("frame %0d data %h, expected %h", frame_index, frame_data, expected[frame_index]));
            if (frame_time !== session_base + frame_index)
                fail($sformatf("frame %0d time %h, expected %h", frame_index, frame_time, session_base + frame_index));
            frame_index++;
            frames_checked++;
        end
        if (link_up_before && !link_up && dut.core_sync_rst_n && !(link_event && link_event_code == 4'd0))
            fail("link_up fell without a link-down event");
        link_up_before = link_up;
    end

    // EVENT LOG
    logic [17:0] events [$];
    longint      event_times [$];
    longint      popped_times [2];

    always @(posedge core_clk) begin
        if (link_event && dut.core_sync_rst_n) begin
            events.push_back({link_event_code, link_event_cause, link_event_lanes});
            event_times.push_back($time);
            $display("%0t ns: link event %0d cause %02h lanes %02h after %0d frames", $time / 1000,
                     link_event_code, link_event_cause, link_event_lanes, frame_index);
        end
    end

    // STATUS TRACE
    initial begin
        if ($test$plusargs("trace"))
            forever begin
                #1_000_000;
                $display("%0t ns: LINK_STATUS %h LANE_ERRORS %h", $time / 1000, link_status, lane_errors);
            end
    end

    // POWER-UP STATE
    // Random values in the lane-side flops of every lane, standing for the state that
    // a lane holds after power-up until its clock first runs.
    int unsigned random_state;

    function automatic int unsigned draw(input int bits);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state & ((1 << bits) - 1);
    endfunction

`define DEPOSIT_LANE(n) \
        dut.lanes[n].buffer.arm_sync.stage1 = 1'(draw(1)); \
        dut.lanes[n].buffer.arm_sync.stage2 = 1'(draw(1)); \
        dut.lanes[n].buffer.write_ack = 1'(draw(1)); \
        dut.lanes[n].buffer.write_pointer = 6'(draw(6)); \
        dut.lanes[n].buffer.write_gray = 6'(draw(6)); \
        dut.lanes[n].buffer.write_overflow = 1'(draw(1)); \
        dut.lanes[n].buffer.read_pointer_sync.stage1 = 6'(draw(6)); \
        dut.lanes[n].buffer.read_pointer_sync.stage2 = 6'(draw(6)); \
        dut.lanes[n].receiver.in_sync = 1'(draw(1)); \
        dut.lanes[n].receiver.fault = 1'(draw(1)); \
        $display("%0t ns: lane %0d arm %b%b ack %b pointer %h gray %h overflow %b read %h %h in_sync %b fault %b", \
                 $time / 1000, n, dut.lanes[n].buffer.arm_sync.stage1, dut.lanes[n].buffer.arm_sync.stage2, \
                 dut.lanes[n].buffer.write_ack, dut.lanes[n].buffer.write_pointer, dut.lanes[n].buffer.write_gray, \
                 dut.lanes[n].buffer.write_overflow, dut.lanes[n].buffer.read_pointer_sync.stage1, \
                 dut.lanes[n].buffer.read_pointer_sync.stage2, dut.lanes[n].receiver.in_sync, dut.lanes[n].receiver.fault);

    // Only lanes whose clocks are stopped take the values, so that they hold them.
    task automatic deposit(input int seed);
        random_state = 32'h9E3779B9 ^ seed;
        if (lane_clock_on != 4'd0)
            fail("deposit with a lane clock running");
        `DEPOSIT_LANE(0)
        `DEPOSIT_LANE(1)
        `DEPOSIT_LANE(2)
        `DEPOSIT_LANE(3)
    endtask

    // SCRIPT
    task automatic wait_ns(input longint ns);
        #(ns * 1000);
    endtask

    task automatic expect_event(input string code, input string cause, input string lanes);
        logic [17:0] seen;
        longint      deadline = $time + 400_000_000;
        while (events.size() == 0 && $time < deadline)
            @(posedge core_clk);
        if (events.size() == 0) begin
            fail($sformatf("no link event, expected %s %s %s", code, cause, lanes));
            return;
        end
        seen = events.pop_front();
        popped_times[0] = popped_times[1];
        popped_times[1] = event_times.pop_front();
        if ((code != "x" && seen[17:14] != code.atohex()) ||
            (cause != "x" && seen[13:8] != cause.atohex()) ||
            (lanes != "x" && seen[7:0] != lanes.atohex()))
            fail($sformatf("link event %0d %02h %02h, expected %s %s %s", seen[17:14], seen[13:8], seen[7:0], code, cause, lanes));
    endtask

    // Waits until the current session has released the given number of frames.
    task automatic expect_frames(input int count);
        longint deadline = $time + longint'(count + 1000) * 20_000;
        while (frame_index < count && $time < deadline)
            @(posedge core_clk);
        if (frame_index < count)
            fail($sformatf("%0d of %0d frames released", frame_index, count));
    endtask

    task automatic core_reset(input int cycles);
        @(posedge core_clk);
        #300;
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #300;
        core_rst_n = 1'b1;
    endtask

    // LANE_ERRORS READ
    // The writer's read strobe, raised for one cycle of the given kind: no frame
    // counted, a frame counted without errors, or a frame with errors on lane N.
    // The deskew's count registers are looked at to find that cycle.
    function automatic bit read_cycle(input string kind);
        logic [15:0] steps = {dut.deskew.errors[3].step, dut.deskew.errors[2].step,
                              dut.deskew.errors[1].step, dut.deskew.errors[0].step};
        if (kind == "idle")
            return !dut.deskew.error_valid;
        if (kind == "frame")
            return dut.deskew.error_valid && steps == 16'd0;
        return dut.deskew.error_valid && steps[4 * kind.substr(4, 4).atoi() +: 4] != 4'd0;
    endfunction

    task automatic read_errors(input string value, input string after, input string kind);
        logic [31:0] taken;
        longint      deadline = $time + 400_000_000;
        if (kind != "idle" && kind != "frame" && !(kind.len() == 5 && kind.substr(0, 3) == "lane" && kind[4] inside {"0", "1", "2", "3"})) begin
            fail({"unknown read cycle ", kind});
            return;
        end
        @(posedge core_clk);
        #300;
        while (!read_cycle(kind) && $time < deadline) begin
            @(posedge core_clk);
            #300;
        end
        if (!read_cycle(kind)) begin
            fail({"no ", kind, " cycle for a LANE_ERRORS read"});
            return;
        end
        taken = lane_errors;
        lane_errors_clear = 1'b1;
        @(posedge core_clk);
        #300;
        lane_errors_clear = 1'b0;
        if (taken !== value.atohex())
            fail($sformatf("LANE_ERRORS read %h, expected %s", taken, value));
        if (lane_errors !== after.atohex())
            fail($sformatf("LANE_ERRORS %h after the read (%s cycle), expected %s", lane_errors, kind, after));
    endtask

    // Splits a script line at blanks into a command and up to four arguments.
    task automatic split(input string line, output string command, output string arguments [4], output int fields);
        string word = "";
        fields = 0;
        command = "";
        arguments = '{"", "", "", ""};
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
                if (word.len() != 0) begin
                    if (fields == 0)
                        command = word;
                    else if (fields <= 4)
                        arguments[fields - 1] = word;
                    fields++;
                    word = "";
                end
            end else
                word = {word, line.substr(i, i)};
        end
    endtask

    initial begin
        string case_path;
        string line;
        string command;
        string arguments [4];
        int    file;
        int    fields;

        for (int n = 0; n < 4; n++) begin
            lane_data[n] = IDLE_WORD;
            lane_ctrl[n] = 4'hF;
        end
        if (!$value$plusargs("case=%s", case_path))
            $fatal(1, "no +case");
        file = $fopen(case_path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", case_path);

        while ($fgets(line, file) > 0) begin
            split(line, command, arguments, fields);
            if (fields < 1 || command[0] == "#")
                continue;
            if ($test$plusargs("trace"))
                $write("%0t ns: %s", $time / 1000, line);
            case (command)
                "stream": ;
                "time_base": cfg_time_base = arguments[0].atohex();
                "timeout": cfg_link_timeout = arguments[0].atoi();
                "ignore": ignore_restarts = arguments[0].atoi();
                "latency": restart_latency = longint'(arguments[0].atoi()) * 1000;
                "restart_skew": for (int n = 0; n < 4; n++)
                    restart_skew[n] = longint'(arguments[n].atoi()) * 1000;
                "clocks": lane_clock_on = 4'(arguments[0].atohex());
                "deposit": deposit(arguments[0].atoi());
                "wait": wait_ns(arguments[0].atoi());
                "core_release": core_rst_n = 1'b1;
                "core_reset": core_reset(arguments[0].atoi());
                "lane_hold": lane_rst_n = lane_rst_n & ~4'(arguments[0].atohex());
                "lane_release": lane_rst_n = lane_rst_n | 4'(arguments[0].atohex());
                "lane_reset": begin
                    lane_rst_n = lane_rst_n & ~4'(arguments[0].atohex());
                    wait_ns(arguments[1].atoi());
                    lane_rst_n = lane_rst_n | 4'(arguments[0].atohex());
                end
                "expect": expect_event(arguments[0], arguments[1], arguments[2]);
                "frames": expect_frames(arguments[0].atoi());
                "interval": begin
                    if ((popped_times[1] - popped_times[0]) / 1000 < arguments[0].atoi() ||
                        (popped_times[1] - popped_times[0]) / 1000 > arguments[1].atoi())
                        fail($sformatf("%0d ns between the last two events, expected %s to %s",
                                       (popped_times[1] - popped_times[0]) / 1000, arguments[0], arguments[1]));
                end
                "quiet": begin
                    wait_ns(arguments[0].atoi());
                    if (events.size() != 0)
                        fail($sformatf("%0d unexpected link events", events.size()));
                end
                "errors": begin
                    if (lane_errors !== arguments[0].atohex())
                        fail($sformatf("LANE_ERRORS %h, expected %s", lane_errors, arguments[0]));
                end
                "read": read_errors(arguments[0], arguments[1], arguments[2]);
                "status": begin
                    if ((link_status & arguments[1].atohex()) !== arguments[0].atohex())
                        fail($sformatf("LINK_STATUS %h, expected %s under mask %s", link_status, arguments[0], arguments[1]));
                end
                default: fail({"unknown command ", command});
            endcase
        end

        if (events.size() != 0)
            fail($sformatf("%0d link events left unchecked", events.size()));
        $display("frames checked: %0d", frames_checked);
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors", case_path, errors);
        $display("PASS %s", case_path);
        $finish;
    end

endmodule
