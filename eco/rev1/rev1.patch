diff --git a/design.json b/design.json
index e9e34c0..6259acf 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=core_resets",
       "+test=lane_resets",
       "+test=link_recovery",
-      "+test=config"
+      "+test=config",
+      "+test=lane_errors"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0bb9edf..3b99a08 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,10 +45,18 @@ OP_PHY_QUIET = 11
 OP_INJECT = 12
 OP_END = 13
 OP_HOLD_REPORTS = 14
+OP_CHECK_ERRORS = 15
 
 FLAG_HELD = 2
 FLAG_WHILE_FULL = 4
 
+REPORT_OPTIONAL = 1
+REPORT_RANGE = 2
+REPORT_FIGURE = 4
+REPORT_FIELD_WINDOWS = 8
+REPORT_BYTE_WINDOWS = 16
+REPORT_COUNTED = 32
+
 INJECT_CHARACTER = 1
 INJECT_ALIGNMENT = 2
 INJECT_SYNC = 3
@@ -73,11 +81,16 @@ class Scenario:
         self.idle_points = []
         self.plan_ops = {}
         self.measure_release = False
+        self.cycles_since_wait = 0
+        self.spans = {}
+        self.tallies = []
 
     # OPERATIONS
     def _op(self, code, argument=0, data=0):
         self.tile.op_index = len(self.ops)
         self.ops.append((code, argument, data))
+        if code == OP_PLAN:
+            self.cycles_since_wait += 1
 
     def power_up(self):
         self._op(OP_CORE_RESET, 24)
@@ -99,6 +112,7 @@ class Scenario:
     def at(self, frame, slip=tile.SLIP):
         assert frame >= self.frame, f"{self.name}: schedule goes back from {self.frame} to {frame}"
         self.frame = frame
+        self.cycles_since_wait = 0
         session = self.tile.session.index
         self._op(OP_WAIT_TX, (slip << 48) | (session << 32) | frame)
 
@@ -107,8 +121,11 @@ class Scenario:
         self.frame = max(self.frame, frame)
 
     def raw(self, beat, tlast=True):
+        # the transmitter may have moved on by the cycles spent since the last wait on it
+        ahead = -(-self.cycles_since_wait // tile.CYCLES_PER_FRAME)
         self._op(OP_PLAN, 1 if tlast else 0, beat)
-        result = self.tile.plan(beat, self.frame if self.tile.link_up else None, tlast)
+        frame = self.frame if self.tile.link_up else None
+        result = self.tile.plan(beat, frame, tlast, None if frame is None else frame + ahead)
         if isinstance(result, tile.Descriptor):
             self.plan_ops[len(self.ops) - 1] = result
         return result
@@ -119,6 +136,25 @@ class Scenario:
     def read(self, address):
         return self.raw((2 << 62) | ((address & 63) << 56))
 
+    def catch_up(self):
+        """Wait for the frame that the beats since the last wait were assumed to be sent by."""
+        self.at(self.frame + -(-self.cycles_since_wait // tile.CYCLES_PER_FRAME))
+
+    def read_lane_errors(self, counted=False):
+        report = self.read(REG_LANE_ERRORS)
+        report.counted = counted
+        return report
+
+    def check_lane_errors(self):
+        """The counted LANE_ERRORS reads since the last check must add up to the errors between them."""
+        self.idle()
+        self._op(OP_CHECK_ERRORS)
+        self.tallies.append((len(self.ops) - 1, self.tile.tally_lane_errors()))
+
+    def span(self, frames):
+        """Samples for at least `frames` frames of the current session."""
+        self.spans[self.tile.session.index] = frames
+
     def stage_cycles(self, longest, figure=False):
         """STAGE_CYCLES after bursts of at most `longest` symbols, the longest among them.
 
@@ -166,6 +202,7 @@ class Scenario:
 
     def wait_cycles(self, cycles):
         self._op(OP_WAIT_CYCLES, cycles)
+        self.cycles_since_wait += cycles
 
     def ready(self, report_random, soft_random, percent=50):
         self._op(OP_READY, (percent << 8) | (int(soft_random) << 1) | int(report_random))
@@ -203,10 +240,12 @@ class Scenario:
     def phy_quiet(self, quiet):
         self._op(OP_PHY_QUIET, int(quiet))
 
-    def inject(self, lane, kind, frame):
-        self._op(OP_INJECT, (frame << 16) | (kind << 4) | lane)
+    def inject(self, lane, kind, frame, count=1, stride=1):
+        """Errors on `lane` from session frame `frame`; character errors on `count` frames `stride` apart."""
+        assert frame > self.frame + tile.SLIP, f"{self.name}: error at frame {frame} set after the transmitter"
+        self._op(OP_INJECT, (frame << 16) | (kind << 4) | lane, (stride << 32) | count)
         if kind == INJECT_CHARACTER:
-            self.tile.inject_character_error(lane, frame)
+            self.tile.inject_character_errors(lane, frame, count, stride)
         else:
             self.tile.link_down(tile.CAUSE_ALIGNMENT if kind == INJECT_ALIGNMENT else tile.CAUSE_SYNC, frame)
             self.tile.restart_request()
@@ -220,7 +259,7 @@ class Scenario:
         offset = 0
         for session in self.tile.sessions:
             placements = self.placements[session.index]
-            last = 0
+            last = self.spans.get(session.index, 0)
             for _, _, first, length, *_ in placements:
                 last = max(last, first + 2 * length)
             for carrier, first, count in self.quiet[session.index]:
@@ -247,6 +286,9 @@ class Scenario:
     def generate(self):
         total_frames = self._build_streams()
         reports, packets = self.tile.finish()
+        for op_index, tally in self.tallies:
+            code, argument, _ = self.ops[op_index]
+            self.ops[op_index] = (code, argument, sum(count << (16 * lane) for lane, count in enumerate(tally)))
         directory = os.path.join(OUTPUT, self.name)
         os.makedirs(directory, exist_ok=True)
         header = f"// Generated by model/gen_cases.py ({self.name}); do not edit."
@@ -280,8 +322,13 @@ class Scenario:
             for report in ordered:
                 beats = report.beats + [0] * (3 - len(report.beats))
                 masks = report.masks + [0] * (3 - len(report.masks))
-                flags = int(report.optional) | (int(report.range_high is not None) << 1) | (int(report.figure) << 2) \
-                    | (int(report.field_windows) << 3)
+                flags = 0
+                for flag, wanted in ((REPORT_OPTIONAL, report.optional),
+                                     (REPORT_RANGE, report.range_high is not None and not report.byte_windows),
+                                     (REPORT_FIGURE, report.figure), (REPORT_FIELD_WINDOWS, report.field_windows),
+                                     (REPORT_BYTE_WINDOWS, report.byte_windows), (REPORT_COUNTED, report.counted)):
+                    if wanted:
+                        flags |= flag
                 high = report.range_high or 0
                 fields = [report.group, report.epoch, flags, len(report.beats)]
                 line = "".join(f"{v:02x}" for v in fields) + "".join(f"{v:08x}" for v in beats + masks + [high])
@@ -751,7 +798,72 @@ def config():
     return sc
 
 
-RUNS = [workload, deskew, frequency, core_resets, lane_resets, link_recovery, config]
+def lane_errors():
+    sc = Scenario("lane_errors", 81)
+    sc.power_up()
+    sc.link_up(delays=(1, 6, 0, 3))
+    sc.span(900)
+    sc.at(60)
+    sc.read(REG_ID)
+    sc.read_lane_errors()
+
+    # errors on three lanes, then reads and a write of other registers before the count is read
+    sc.inject(0, INJECT_CHARACTER, 100, count=5, stride=3)
+    sc.inject(1, INJECT_CHARACTER, 104, count=7, stride=2)
+    sc.inject(3, INJECT_CHARACTER, 110, count=2, stride=9)
+    sc.at(180)
+    sc.read(REG_TIME_NOW)
+    sc.read(REG_ID)
+    sc.write(REG_LANE_ERRORS, 0)
+    sc.read(REG_LINK_STATUS)
+    sc.read_lane_errors()
+
+    # the second read shows only the errors since the first
+    sc.inject(0, INJECT_CHARACTER, 200, count=3, stride=5)
+    sc.inject(1, INJECT_CHARACTER, 210)
+    sc.inject(2, INJECT_CHARACTER, 205, count=4, stride=4)
+    sc.at(280)
+    sc.read_lane_errors()
+
+    # lane 0 reaches 255 exactly, lanes 2 and 3 go past it, and the read after clears
+    sc.inject(0, INJECT_CHARACTER, 300, count=255)
+    sc.inject(2, INJECT_CHARACTER, 310, count=300)
+    sc.inject(3, INJECT_CHARACTER, 320, count=256)
+    sc.at(680)
+    sc.read_lane_errors()
+    sc.read_lane_errors()
+
+    # errors left unread when the link goes down are cleared by the next alignment
+    sc.inject(1, INJECT_CHARACTER, 700, count=9)
+    sc.at(780)
+    sc.lane_reset(3, 16)
+
+    # Errors on every frame of every lane while reads go on. The varied read spacing puts reads at
+    # every phase of the eight-cycle frame period, so some read meets a frame whose error is counted
+    # in its cycle. Only the sum of the reads can show that no such error was lost.
+    sc.link_up(delays=(1, 6, 0, 3))
+    first = 100
+    for lane in range(4):
+        sc.inject(lane, INJECT_CHARACTER, first + lane, count=360 - 20 * lane)
+    sc.span(first + 460)
+    gaps = (2, 4, 0, 6, 2, 10, 4, 8, 0, 12, 6, 2, 14, 4, 0, 8)
+    sc.at(first - 20)
+    for group in range(12):
+        for index, gap in enumerate(gaps):
+            sc.read_lane_errors(counted=True)
+            if index % 5 == 4:
+                sc.read(REG_LINK_STATUS)
+            sc.wait_cycles(gap)
+        sc.catch_up()
+        sc.at(first - 20 + 32 * (group + 1))
+    sc.at(first + 420)
+    sc.read_lane_errors(counted=True)
+    sc.check_lane_errors()
+    sc.end()
+    return sc
+
+
+RUNS = [workload, deskew, frequency, core_resets, lane_resets, link_recovery, config, lane_errors]
 
 
 def main():
diff --git a/model/tile.py b/model/tile.py
index 173a715..715bcd5 100644
--- a/model/tile.py
+++ b/model/tile.py
@@ -12,6 +12,7 @@ CYCLES_PER_FRAME = 8
 ESTIMATE_BOUND = 224
 REPORT_SLACK = 32
 LINK_DOWN_SLIP = 4
+ERROR_MARGIN = 1
 
 # REGISTERS
 REG_ID = 0x00
@@ -23,6 +24,8 @@ REG_EQ_STEP = 0x05
 REG_LANE_ERRORS = 0x06
 REG_STAGE_CYCLES = 0x07
 REG_DEFAULT_TAP = 0x08
+REGISTER_MAP_REVISION = 1
+LANE_ERRORS_LIMIT = 255
 
 # REPORT GROUPS
 GROUP_LINK = 0
@@ -93,6 +96,8 @@ class Report:
         self.range_high = None
         self.field_windows = False
         self.figure = False
+        self.byte_windows = False
+        self.counted = False
         self.order = 0
         self.key = None
         self.session_index = None
@@ -160,7 +165,7 @@ class Tile:
         self.order = 0
         self.taps = {}
         self.config_log = []
-        self.lane_errors = [0, 0, 0, 0]
+        self.lane_events = []
         self.cut_marks = []
         self.idle_ops = []
         self.idle_since_session = True
@@ -202,7 +207,7 @@ class Tile:
         self.stage_clear = True
         self.registers = default_registers(self.ffe_taps)
         self.link_up = False
-        self.lane_errors = [0, 0, 0, 0]
+        self.lane_events.append(("clear",))
         # fault and acknowledge fields are open at a core reset
         self._link_event(EVENT_DOWN, CAUSE_CORE_RESET, masks=0xFF00FFFF)
         self._link_event(EVENT_RESTART, 0, masks=0xFF0FFFFF)
@@ -222,7 +227,7 @@ class Tile:
         self.sessions.append(self.session)
         self.link_up = True
         self.time_reset = False
-        self.lane_errors = [0, 0, 0, 0]
+        self.lane_events.append(("clear",))
         self._link_event(EVENT_UP, 0)
         return self.session
 
@@ -230,11 +235,18 @@ class Tile:
         self.idle_since_session = True
         self.idle_ops.append(op_index)
 
-    def inject_character_error(self, lane, frame):
-        self.lane_errors[lane] = min(255, self.lane_errors[lane] + 1)
+    def inject_character_errors(self, lane, frame, count=1, stride=1):
+        frames = [frame + stride * k for k in range(count)]
+        self.lane_events.append(("errors", self.session, lane, frames))
+
+    def tally_lane_errors(self):
+        """Totals that the counted LANE_ERRORS reads since the last tally must add up to."""
+        tally = [0, 0, 0, 0]
+        self.lane_events.append(("tally", tally))
+        return tally
 
     # PLAN STREAM
-    def plan(self, beat, frame, tlast=True):
+    def plan(self, beat, frame, tlast=True, frame_high=None):
         """A plan beat issued at transmitter frame `frame` of the current session (None while down)."""
         position = (self.session.index, frame) if self.link_up else (len(self.sessions), None)
         kind = (beat >> 62) & 3
@@ -287,7 +299,7 @@ class Tile:
             report = self._error(ERROR_ADDRESS, address)
             self._stamp(report, position, 4)
             return report
-        report = self._read(address, frame)
+        report = self._read(address, frame, frame if frame_high is None else frame_high)
         self._stamp(report, position, 4)
         return report
 
@@ -297,10 +309,10 @@ class Tile:
         report.due_frame = None if frame is None else frame + delay
         report.session_index = session_index
 
-    def _read(self, address, frame):
+    def _read(self, address, frame, frame_high):
         mask = MASK32
         if address == REG_ID:
-            value = 0x6B0D0000 | self.ffe_taps
+            value = 0x6B0D0000 | (REGISTER_MAP_REVISION << 8) | self.ffe_taps
         elif address == REG_TIME_NOW:
             if self.link_up:
                 low = (self.session.time_base + frame - LATENCY - 1) & MASK32
@@ -323,7 +335,15 @@ class Tile:
         elif address == REG_LINK_TIMEOUT:
             value, mask = self.registers[address], 0x0000FFFF
         elif address == REG_LANE_ERRORS:
-            value = sum(count << (8 * lane) for lane, count in enumerate(self.lane_errors))
+            # counts are worked out per byte once the sessions' ends are known
+            report = self._register_reply(address, 0)
+            report.byte_windows = True
+            if self.link_up:
+                window = (frame - LATENCY - 1 - ERROR_MARGIN, frame_high + SLIP + 1 + ERROR_MARGIN)
+            else:
+                window = (INFINITY, INFINITY)
+            self.lane_events.append(("read", report, window))
+            return report
         elif address == REG_STAGE_CYCLES:
             # zero until a burst can have been taken since reset, open after that
             value, mask = 0, MASK32 if self.stage_clear else 0
@@ -349,6 +369,7 @@ class Tile:
     def finish(self):
         for session in self.sessions:
             self._resolve_session(session)
+        self._resolve_lane_errors()
         self._equalize_all()
         self._apply_cuts()
         return self.reports, self.packets
@@ -483,6 +504,77 @@ class Tile:
                 if position + 2 < len(ordered):
                     descriptor.next_after_next = ordered[position + 2].start_frame
 
+    def _resolve_lane_errors(self):
+        """LANE_ERRORS read windows, byte by byte, from the error frames and the read windows.
+
+        An error is counted at the sample time of its frame. A read clears the counts, and an
+        error counted in the same cycle belongs to the next read. Sample times are session frames.
+        """
+        segments = [[]]
+        for event in self.lane_events:
+            if event[0] == "clear":
+                segments.append([])
+            else:
+                segments[-1].append(event)
+        for segment in segments:
+            self._resolve_lane_segment(segment)
+
+    def _resolve_lane_segment(self, events):
+        # every error between two clears, wherever its inject op stands among the reads
+        errors = [[] for _ in range(4)]
+        for event in events:
+            if event[0] != "errors":
+                continue
+            _, session, lane, frames = event
+            for frame in frames:
+                if session.end != INFINITY:
+                    if frame > session.end + LINK_DOWN_SLIP:
+                        continue
+                    if frame >= session.end - LATENCY - 1:
+                        raise AmbiguousCase(f"lane {lane} error at frame {frame} near the link going down")
+                errors[lane].append(frame)
+
+        def between(lane, low, high):
+            return sum(low <= frame <= high for frame in errors[lane])
+
+        previous = (-INFINITY, -INFINITY)
+        group_start = previous
+        group_end = None
+        for event in events:
+            if event[0] == "tally":
+                tally = event[1]
+                if group_end is None:
+                    raise AmbiguousCase("a LANE_ERRORS tally without counted reads")
+                for lane in range(4):
+                    if between(lane, *group_start) or between(lane, *group_end):
+                        raise AmbiguousCase(f"lane {lane} error near the first or last read of a tally")
+                    tally[lane] = sum(group_start[1] < frame < group_end[0] for frame in errors[lane])
+                group_start = group_end
+                group_end = None
+                continue
+            if event[0] != "read":
+                continue
+
+            _, report, window = event
+            low = max(window[0], previous[0])
+            high = max(window[1], low)
+            sure = [sum(previous[1] < frame < low for frame in errors[lane]) for lane in range(4)]
+            possible = [between(lane, previous[0], high) for lane in range(4)]
+            if report.counted:
+                group_end = (low, high)
+                if max(possible) > LANE_ERRORS_LIMIT:
+                    raise AmbiguousCase("a counted LANE_ERRORS read may saturate")
+            elif group_end is not None:
+                raise AmbiguousCase("an uncounted LANE_ERRORS read inside a tally")
+            else:
+                group_start = (low, high)
+            report.beats[1] = sum(min(LANE_ERRORS_LIMIT, count) << (8 * lane) for lane, count in enumerate(sure))
+            report.range_high = sum(min(LANE_ERRORS_LIMIT, count) << (8 * lane)
+                                    for lane, count in enumerate(possible))
+            previous = (low, high)
+        if group_end is not None:
+            raise AmbiguousCase("counted LANE_ERRORS reads without a tally")
+
     def _config_at(self, descriptor):
         """EQ_STEP and default taps in force when the burst's equalization starts."""
         registers = default_registers(self.ffe_taps)
diff --git a/rtl/burst_writer.v b/rtl/burst_writer.v
index 877ae3d..4364f65 100644
--- a/rtl/burst_writer.v
+++ b/rtl/burst_writer.v
@@ -30,6 +30,7 @@ module burst_writer #(
     input  wire [7:0]                   link_event_lanes,
     input  wire [31:0]                  link_status,
     input  wire [31:0]                  lane_errors,
+    output wire                         lane_errors_clear,
     output wire [31:0]                  cfg_time_base,
     output wire [15:0]                  cfg_link_timeout,
 
@@ -667,6 +668,10 @@ module burst_writer #(
             plan_value <= register_value;
     end
 
+    // A read of LANE_ERRORS (0x06) clears the counts at the edge that takes its value.
+    // The strobe is decoded from existing flops, so that the change needs spare gates only.
+    assign lane_errors_clear = plan_reading & (plan_report_address == 6'h06);
+
     // REGISTERS
     bw_registers #(
         .FFE_TAPS(FFE_TAPS)
diff --git a/rtl/bw_registers.v b/rtl/bw_registers.v
index cba669d..cfeda5a 100644
--- a/rtl/bw_registers.v
+++ b/rtl/bw_registers.v
@@ -88,7 +88,7 @@ module bw_registers #(
     // READ
     always @(*) begin
         case (read_address)
-            ID:           read_value = 32'h6B0D_0000 | FFE_TAPS;
+            ID:           read_value = 32'h6B0D_0100 | FFE_TAPS;
             TIME_BASE:    read_value = cfg_time_base;
             TIME_NOW:     read_value = time_now;
             LINK_STATUS:  read_value = link_status;
diff --git a/rtl/deskew_transport.v b/rtl/deskew_transport.v
index 50b89b9..67a138f 100644
--- a/rtl/deskew_transport.v
+++ b/rtl/deskew_transport.v
@@ -25,7 +25,8 @@ module deskew_transport (
     output reg  [5:0]   link_event_cause,
     output reg  [7:0]   link_event_lanes,
     output reg  [31:0]  link_status,
-    output wire [31:0]  lane_errors
+    output wire [31:0]  lane_errors,
+    input  wire         lane_errors_clear
 );
 
     localparam [2:0] DOWN    = 3'd0;
@@ -249,7 +250,8 @@ module deskew_transport (
         for (n = 0; n < 4; n = n + 1) begin : errors
             reg  [3:0] step;
             reg  [7:0] count;
-            wire [8:0] sum = {1'b0, count} + {5'd0, step};
+            wire [7:0] kept = count & {8{~lane_errors_clear}};  // a read restarts from this cycle's step
+            wire [8:0] sum = {1'b0, kept} + {5'd0, step};
 
             always @(posedge clk) begin
                 step <= {1'b0, lane_words[46*n + 34 +: 3]} + {3'd0, lane_words[46*n + 33]};
@@ -260,6 +262,8 @@ module deskew_transport (
                     count <= 8'd0;
                 else if (error_valid)
                     count <= sum[8] ? 8'hFF : sum[7:0];
+                else if (lane_errors_clear)
+                    count <= 8'd0;
             end
 
             assign error_counts[8*n +: 8] = count;
diff --git a/rtl/greigite_bdm.v b/rtl/greigite_bdm.v
index 9eeaeb6..45c7702 100644
--- a/rtl/greigite_bdm.v
+++ b/rtl/greigite_bdm.v
@@ -76,6 +76,7 @@ module greigite_bdm #(
     wire [7:0]   link_event_lanes;
     wire [31:0]  link_status;
     wire [31:0]  lane_errors;
+    wire         lane_errors_clear;
     wire [31:0]  cfg_time_base;     // from the writer's registers
     wire [15:0]  cfg_link_timeout;
 
@@ -167,7 +168,8 @@ module greigite_bdm #(
         .link_event_cause(link_event_cause),
         .link_event_lanes(link_event_lanes),
         .link_status     (link_status),
-        .lane_errors     (lane_errors)
+        .lane_errors     (lane_errors),
+        .lane_errors_clear(lane_errors_clear)
     );
 
     // BURST WRITER
@@ -231,6 +233,7 @@ module greigite_bdm #(
         .link_event_lanes  (link_event_lanes),
         .link_status       (link_status),
         .lane_errors       (lane_errors),
+        .lane_errors_clear (lane_errors_clear),
         .cfg_time_base     (cfg_time_base),
         .cfg_link_timeout  (cfg_link_timeout),
         .est_job_valid     (est_job_valid),
diff --git a/tb/greigite_bdm_tb.sv b/tb/greigite_bdm_tb.sv
index d7c6f8f..fa55ae9 100644
--- a/tb/greigite_bdm_tb.sv
+++ b/tb/greigite_bdm_tb.sv
@@ -1,5 +1,11 @@
 `timescale 1ns/1ps
 
+// The vector folder, relative to the project root. Release 1.2 reads the
+// vectors of its patched copy.
+`ifndef BENCH_VECTORS
+`define BENCH_VECTORS "tests/cases/bench/"
+`endif
+
 // Self-checking top-level testbench: plays the JESD204B transmitter and the burst controller
 module greigite_bdm_tb;
 
@@ -26,6 +32,7 @@ module greigite_bdm_tb;
     localparam int OP_INJECT = 12;
     localparam int OP_END = 13;
     localparam int OP_HOLD_REPORTS = 14;
+    localparam int OP_CHECK_ERRORS = 15;
 
     // VECTORS
     string        test_name;
@@ -117,10 +124,11 @@ module greigite_bdm_tb;
     int           link_ups = 0;
     int           ignore_restarts = 0;
     logic         phy_quiet = 1'b0;
-    int           inject_session = -1;
-    int           inject_frame = -1;
+    int           inject_session [0:3];
+    int           inject_frame [0:3];
+    int           inject_count [0:3];
+    int           inject_stride [0:3];
     logic [3:0]   inject_kind [0:3];
-    int           inject_lane = 0;
     logic         report_random = 1'b0;
     logic         soft_random = 1'b0;
     int           ready_percent = 100;
@@ -192,8 +200,10 @@ module greigite_bdm_tb;
             .restart_count (restart_count),
             .session_entry (session_table[restart_count > 0 ? restart_count - 1 : 0]),
             .quiet         (phy_quiet),
-            .inject_session(inject_lane == lane ? inject_session : -1),
-            .inject_frame  (inject_frame),
+            .inject_session(inject_session[lane]),
+            .inject_frame  (inject_frame[lane]),
+            .inject_count  (inject_count[lane]),
+            .inject_stride (inject_stride[lane]),
             .inject_kind   (inject_kind[lane]),
             .data          (lane_data[lane]),
             .ctrl          (lane_ctrl[lane]),
@@ -265,6 +275,7 @@ module greigite_bdm_tb;
     int           link_events = 0;
     int           figure_cycles = -1;
     int           status_counts [0:15];
+    int           lane_error_sum [0:3];
     logic         trace = 1'b0;
 
     function automatic logic [7:0] report_field(input int index, input int field);
@@ -354,6 +365,13 @@ module greigite_bdm_tb;
                         || report_beats[1][31:16] < expected[31:16] || report_beats[1][31:16] > high[31:16])
                         fail($sformatf("report %s: fields of %08h outside %08h to %08h", text, report_beats[1],
                                        expected, high));
+                end else if (b == 1 && (report_field(index, 2) & 8'h10) != 0) begin
+                    // four 8-bit counts, each in its own window
+                    for (int k = 0; k < 4; k++)
+                        if (report_beats[1][8 * k +: 8] < expected[8 * k +: 8]
+                            || report_beats[1][8 * k +: 8] > high[8 * k +: 8])
+                            fail($sformatf("report %s: byte %0d of %08h outside %02h to %02h", text, k,
+                                           report_beats[1], expected[8 * k +: 8], high[8 * k +: 8]));
                 end else if (b == 1 && (report_field(index, 2) & 8'h02) != 0) begin
                     if (report_beats[1] - expected > report_word(index, 6) - expected)
                         fail($sformatf("report %s: value %08h outside %08h to %08h", text, report_beats[1],
@@ -370,6 +388,9 @@ module greigite_bdm_tb;
                          report_beats[1][15:0], report_beats[1][31:16]);
                 $display("FIGURE burst_cycles %0d", figure_cycles);
             end
+            if ((report_field(index, 2) & 8'h20) != 0 && report_beat_count > 1)
+                for (int k = 0; k < 4; k++)
+                    lane_error_sum[k] += int'(report_beats[1][8 * k +: 8]);
             group_head[group]++;
             reports_checked++;
         end
@@ -595,17 +616,23 @@ module greigite_bdm_tb;
             status_counts[s] = 0;
         for (int i = 0; i < MAX_FRAMES; i++)
             stamp[i] = 0;
-        for (int lane = 0; lane < 4; lane++)
+        for (int lane = 0; lane < 4; lane++) begin
+            inject_session[lane] = -1;
+            inject_frame[lane] = -1;
+            inject_count[lane] = 0;
+            inject_stride[lane] = 1;
             inject_kind[lane] = 4'h0;
+            lane_error_sum[lane] = 0;
+        end
 
         #0.1;
-        $readmemh({"tests/cases/bench/", test_name, "/meta.hex"}, meta);
-        $readmemh({"tests/cases/bench/", test_name, "/ops.hex"}, ops);
-        $readmemh({"tests/cases/bench/", test_name, "/reports.hex"}, expected_reports);
-        $readmemh({"tests/cases/bench/", test_name, "/packets.hex"}, expected_packets);
-        $readmemh({"tests/cases/bench/", test_name, "/soft.hex"}, expected_beats);
-        $readmemh({"tests/cases/bench/", test_name, "/sessions.hex"}, session_table);
-        $readmemh({"tests/cases/bench/", test_name, "/idle.hex"}, idle_table);
+        $readmemh({`BENCH_VECTORS, test_name, "/meta.hex"}, meta);
+        $readmemh({`BENCH_VECTORS, test_name, "/ops.hex"}, ops);
+        $readmemh({`BENCH_VECTORS, test_name, "/reports.hex"}, expected_reports);
+        $readmemh({`BENCH_VECTORS, test_name, "/packets.hex"}, expected_packets);
+        $readmemh({`BENCH_VECTORS, test_name, "/soft.hex"}, expected_beats);
+        $readmemh({`BENCH_VECTORS, test_name, "/sessions.hex"}, session_table);
+        $readmemh({`BENCH_VECTORS, test_name, "/idle.hex"}, idle_table);
         op_count = int'(meta[0]);
         report_count = int'(meta[1]);
         packet_count = int'(meta[2]);
@@ -685,12 +712,24 @@ module greigite_bdm_tb;
                 OP_IGNORE_RESTARTS: ignore_restarts = int'(argument);
                 OP_PHY_QUIET: phy_quiet = argument[0];
                 OP_INJECT: begin
-                    inject_lane = int'(argument[1:0]);
                     inject_kind[argument[1:0]] = 4'(argument[7:4]);
-                    inject_frame = int'(argument[47:16]);
-                    inject_session = tx_session[0];
+                    inject_frame[argument[1:0]] = int'(argument[47:16]);
+                    inject_count[argument[1:0]] = int'(op[31:0]);
+                    inject_stride[argument[1:0]] = int'(op[63:32]);
+                    inject_session[argument[1:0]] = tx_session[0];
                 end
                 OP_HOLD_REPORTS: report_hold_end = core_cycle + int'(argument[31:0]);
+                OP_CHECK_ERRORS: begin
+                    // counted LANE_ERRORS reads since the last check against the errors sent between them
+                    for (int k = 0; k < 4; k++) begin
+                        $display("lane %0d: LANE_ERRORS reads add up to %0d, errors sent %0d", k, lane_error_sum[k],
+                                 op[16 * k +: 16]);
+                        if (lane_error_sum[k] != int'(op[16 * k +: 16]))
+                            fail($sformatf("LANE_ERRORS reads of lane %0d add up to %0d, but %0d errors were sent",
+                                           k, lane_error_sum[k], op[16 * k +: 16]));
+                        lane_error_sum[k] = 0;
+                    end
+                end
                 OP_END: finish_run();
                 default: fail($sformatf("unknown operation %0d", code));
             endcase
diff --git a/tb/lane_transmitter.sv b/tb/lane_transmitter.sv
index 03c6670..d55b0c3 100644
--- a/tb/lane_transmitter.sv
+++ b/tb/lane_transmitter.sv
@@ -1,5 +1,11 @@
 `timescale 1ns/1ps
 
+// The vector folder, relative to the project root. Release 1.2 reads the
+// vectors of its patched copy.
+`ifndef BENCH_VECTORS
+`define BENCH_VECTORS "tests/cases/bench/"
+`endif
+
 // JESD204B transmitter and PHY word boundary for one lane of the bench
 module lane_transmitter #(
     parameter int LANE = 0
@@ -10,6 +16,8 @@ module lane_transmitter #(
     input  logic         quiet,          // PHY held: no valid words
     input  int           inject_session,
     input  int           inject_frame,
+    input  int           inject_count,   // character errors only, on frames inject_stride apart
+    input  int           inject_stride,
     input  logic [3:0]   inject_kind,
     output logic [31:0]  data,
     output logic [3:0]   ctrl,
@@ -40,7 +48,7 @@ module lane_transmitter #(
     initial begin
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
-        $readmemh({"tests/cases/bench/", test_name, "/samples.hex"}, samples);
+        $readmemh({`BENCH_VECTORS, test_name, "/samples.hex"}, samples);
         for (int i = 0; i < 16; i++)
             history[i] = {4'hF, 32'hBCBCBCBC};
         session = -1;
@@ -156,11 +164,14 @@ module lane_transmitter #(
                         flags = 4'hF;
                         previous_last = 8'hBC;
                     end
+                    if (session == inject_session && inject_kind == 4'd1 && frame >= inject_frame
+                        && (frame - inject_frame) % inject_stride == 0
+                        && (frame - inject_frame) / inject_stride < inject_count) begin
+                        octets[15:8] = 8'hBC;
+                        flags[1] = 1'b1;
+                    end
                     if (session == inject_session && frame == inject_frame) begin
-                        if (inject_kind == 4'd1) begin
-                            octets[15:8] = 8'hBC;
-                            flags[1] = 1'b1;
-                        end else if (inject_kind == 4'd2 && frame % 32 != 31) begin
+                        if (inject_kind == 4'd2 && frame % 32 != 31) begin
                             octets[31:24] = 8'h7C;
                             flags[3] = 1'b1;
                         end
diff --git a/tests/cases/burst_writer/backpressure.txt b/tests/cases/burst_writer/backpressure.txt
index c22ccf0..724a898 100644
--- a/tests/cases/burst_writer/backpressure.txt
+++ b/tests/cases/burst_writer/backpressure.txt
@@ -24,7 +24,7 @@ expect_burst 1 1 2 2 0 00040011 64
 expect_burst 2 0 3 3 0 00040012 64
 expect_burst 3 1 4 4 0 00040013 64
 expect_link 1 20 3
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 expect_burst 2 0 5 5 1 00040000 64
 drain
 
diff --git a/tests/cases/burst_writer/lane_errors_clear.txt b/tests/cases/burst_writer/lane_errors_clear.txt
new file mode 100644
index 0000000..42b8f0e
--- /dev/null
+++ b/tests/cases/burst_writer/lane_errors_clear.txt
@@ -0,0 +1,84 @@
+# lane_errors_clear is high in the cycle that takes the value of a LANE_ERRORS read and
+# in no other. lane_errors changes in every cycle here, so each reply names its cycle.
+errors_running 1
+read 6
+expect_reg_any 6
+read 0
+expect_reg 0 6B0D0104
+read 2
+expect_reg 2 0
+read 4
+expect_reg 4 40
+read 7
+expect_reg 7 0
+read e
+expect_reg e 0
+read 6
+expect_reg_any 6
+
+# writes and errors at address 6, and unlisted addresses one bit away
+write 6 ffffffff
+beat 8600000000000000 0
+expect_error 1 0
+beat c600000000000000 1
+expect_error 3 0
+beat 4600000000000000 0
+expect_error 1 0
+read 26
+expect_error 2 26
+read 16
+expect_error 2 16
+read 6
+expect_reg_any 6
+drain
+
+# reads back to back, first with the report port stalled
+ready 0
+read 6
+read 6
+read 1
+read 6
+wait 100
+ready 100
+expect_reg_any 6
+expect_reg_any 6
+expect_reg 1 0
+expect_reg_any 6
+drain
+read 6
+read 6
+read 6
+expect_reg_any 6
+expect_reg_any 6
+expect_reg_any 6
+drain
+
+# among link events and frames
+up
+expect_link 2 0 0
+wait_time 00000004
+read 6
+expect_reg_any 6
+drain
+event 1 20 3
+read 6
+set
+expect_link 1 20 3
+expect_reg_any 6
+end_set
+drain
+down 04 21
+read 6
+set
+expect_link 0 04 21
+expect_reg_any 6
+end_set
+drain
+
+# a reset, then the same again
+reset 3
+read 6
+expect_reg_any 6
+read 3
+expect_reg 3 0
+drain
diff --git a/tests/cases/burst_writer/late_full.txt b/tests/cases/burst_writer/late_full.txt
index a3e6167..28054ba 100644
--- a/tests/cases/burst_writer/late_full.txt
+++ b/tests/cases/burst_writer/late_full.txt
@@ -16,7 +16,7 @@ desc 2 0 9 64 6 00010300
 wait 20
 pending 2
 blocked 1500
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 expect_burst 1 0 1 1 0 00010100 64
 expect_burst 1 0 1 2 0 00010180 64
 set
@@ -45,7 +45,7 @@ read 0
 desc 2 0 1 64 12 00010001
 read 0
 expect_burst 0 0 1 11 1 00010000 64
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 expect_burst 2 0 1 12 1 00010001 64
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 drain
diff --git a/tests/cases/burst_writer/registers.txt b/tests/cases/burst_writer/registers.txt
index 2d09302..ce66b05 100644
--- a/tests/cases/burst_writer/registers.txt
+++ b/tests/cases/burst_writer/registers.txt
@@ -1,7 +1,7 @@
 # Register map: reset values, writes, read-only registers and plan errors.
 status 07000F31 04030201
 read 0
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 read 1
 expect_reg 1 0
 read 2
@@ -44,7 +44,7 @@ read 2
 expect_reg 2 0
 write 0 0
 read 0
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 write 7 1234
 read 7
 expect_reg 7 0
@@ -97,7 +97,7 @@ expect_error 4 0
 beat 0000000000000000 0
 expect_error 1 0
 read 0
-expect_reg 0 6B0D0004
+expect_reg 0 6B0D0104
 
 # back-to-back writes are taken one per cycle, and the last one holds
 stream 16 8 100
diff --git a/tests/cases/link/lane_error_reads.txt b/tests/cases/link/lane_error_reads.txt
new file mode 100644
index 0000000..8b0e18c
--- /dev/null
+++ b/tests/cases/link/lane_error_reads.txt
@@ -0,0 +1,38 @@
+# LANE_ERRORS reads between character errors: each read restarts the counts, the errors
+# of the read cycle start the new count, 255 holds until a read, and an alignment still clears.
+stream delays 0 1 2 3 frames 700 seed 9 corrupt 2 100 1 0xbc 1 corrupt 1 110 1 0xbc 1 corrupt 3 120 2 0xbc 1 corrupt 0 130 0 0xbc 1 corrupt_run 0 180 3 0 0xbc 1 corrupt 0 200 0 0xbc 1 corrupt 0 200 2 0xbc 1 corrupt 2 220 1 0xbc 1 corrupt_run 1 300 100 0 0xbc 1 corrupt_run 1 300 100 1 0xbc 1 corrupt_run 1 300 100 2 0xbc 1 corrupt_run 3 300 100 0 0xbc 1 corrupt_run 3 300 100 1 0xbc 1 corrupt_run 3 300 100 2 0xbc 1 corrupt 1 450 1 0xbc 1 corrupt 0 480 0 0xbc 1
+lane_release F
+wait 50
+core_release
+expect 0 01 x
+expect 1 00 00
+expect 2 00 00
+frames 150
+errors 01010101
+read 01010101 00000000 idle
+frames 170
+errors 00000000
+frames 190
+errors 00000003
+read 00000003 00000002 lane0
+frames 250
+errors 00010002
+read 00010002 00000000 frame
+errors 00000000
+frames 420
+errors FF00FF00
+frames 440
+errors FF00FF00
+read FF00FF00 00000100 lane1
+frames 490
+errors 00000101
+lane_reset 4 200
+expect 0 02 04
+errors 00000101
+expect 1 00 00
+expect 2 00 00
+frames 50
+errors 00000000
+frames 150
+errors 01010101
+quiet 500
diff --git a/tests/unit/burst_writer/tb_burst_writer.sv b/tests/unit/burst_writer/tb_burst_writer.sv
index ad9040a..117af7c 100644
--- a/tests/unit/burst_writer/tb_burst_writer.sv
+++ b/tests/unit/burst_writer/tb_burst_writer.sv
@@ -41,7 +41,10 @@ module tb_burst_writer;
     reg  [5:0]          link_event_cause = 6'd0;
     reg  [7:0]          link_event_lanes = 8'd0;
     reg  [31:0]         link_status = 32'h0000_0000;
-    reg  [31:0]         lane_errors = 32'h0000_0000;
+    reg  [31:0]         status_errors = 32'h0000_0000;
+    reg  [31:0]         running_errors = 32'h0000_0000;
+    wire [31:0]         lane_errors;
+    wire                lane_errors_clear;
     wire [31:0]         cfg_time_base;
     wire [15:0]         cfg_link_timeout;
     wire                est_job_valid;
@@ -101,6 +104,7 @@ module tb_burst_writer;
         .link_event_lanes(link_event_lanes),
         .link_status     (link_status),
         .lane_errors     (lane_errors),
+        .lane_errors_clear(lane_errors_clear),
         .cfg_time_base   (cfg_time_base),
         .cfg_link_timeout(cfg_link_timeout),
         .est_job_valid   (est_job_valid),
@@ -286,6 +290,7 @@ module tb_burst_writer;
     // Reports come in the order of the case file, except that those between
     // "set" and "end_set" may come in any order among themselves.
     reg [95:0] expect_value [0:MAX_EXPECT-1];
+    reg [95:0] expect_mask [0:MAX_EXPECT-1];
     integer    expect_beats [0:MAX_EXPECT-1];
     integer    expect_group [0:MAX_EXPECT-1];
     reg        expect_used [0:MAX_EXPECT-1];
@@ -297,6 +302,7 @@ module tb_burst_writer;
 
     task automatic add_expect(input [95:0] value, input integer beats);
         expect_value[expect_count] = value;
+        expect_mask[expect_count] = {96{1'b1}};
         expect_beats[expect_count] = beats;
         expect_group[expect_count] = group_adding;
         expect_used[expect_count] = 1'b0;
@@ -319,7 +325,7 @@ module tb_burst_writer;
             group_current = group_current + 1;
         for (int i = 0; i < expect_count; i = i + 1)
             if (found < 0 && !expect_used[i] && expect_group[i] == group_current
-                && expect_beats[i] == beats && expect_value[i] == value)
+                && expect_beats[i] == beats && (expect_value[i] & expect_mask[i]) == (value & expect_mask[i]))
                 found = i;
         if (found >= 0) begin
             expect_used[found] = 1'b1;
@@ -334,6 +340,37 @@ module tb_burst_writer;
         end
     endtask
 
+    // LANE_ERRORS CLEAR
+    // Each cycle with lane_errors_clear high pairs, in order, with one LANE_ERRORS
+    // reply, whose value must be lane_errors of that cycle. With errors_running,
+    // lane_errors differs in every cycle, so the pair also fixes the cycle.
+    reg        errors_running = 1'b0;
+    reg [31:0] clear_values [$];
+    integer    clears = 0;
+
+    always @(posedge clk) begin
+        if (lane_errors_clear === 1'bx)
+            fail("lane_errors_clear unknown");
+        if (rst_n && lane_errors_clear) begin
+            clear_values.push_back(lane_errors);
+            clears = clears + 1;
+        end
+        running_errors <= {8'hE5, cycle[23:0]};
+    end
+
+    assign lane_errors = errors_running ? running_errors : status_errors;
+
+    task automatic check_clear(input [31:0] value);
+        reg [31:0] taken;
+        if (clear_values.size() == 0) begin
+            fail($sformatf("LANE_ERRORS reply %h without lane_errors_clear", value));
+            return;
+        end
+        taken = clear_values.pop_front();
+        if (taken != value)
+            fail($sformatf("LANE_ERRORS reply %h, lane_errors was %h in the clear cycle", value, taken));
+    endtask
+
     // REPORT MONITOR
     integer    ready_percent = 100;
     reg [31:0] packet [0:2];
@@ -364,6 +401,8 @@ module tb_burst_writer;
                 else
                     match_report({packet[0], packet_beats > 1 ? packet[1] : 32'd0,
                                   packet_beats > 2 ? packet[2] : 32'd0}, packet_beats);
+                if (packet_beats == 2 && packet[0] == {4'd3, 22'd0, 6'h06})
+                    check_clear(packet[1]);
                 packet_beats = 0;
             end
         end
@@ -655,6 +694,7 @@ module tb_burst_writer;
                     plan_read = plan_write;
                     repeat (a1) step();
                     plan_accepted = plan_write;     // beats cut by the reset are gone
+                    clear_values.delete();
                     rst_n = 1'b1;
                 end
                 "up": up_request = 1'b1;
@@ -720,6 +760,16 @@ module tb_burst_writer;
                     void'($sscanf(line, "%s %h %h", command, h1, h2));
                     add_expect({4'd3, 22'd0, h1[5:0], h2, 32'd0}, 2);
                 end
+                "expect_reg_any": begin
+                    // the value is checked against the clear cycle
+                    void'($sscanf(line, "%s %h", command, h1));
+                    add_expect({4'd3, 22'd0, h1[5:0], 64'd0}, 2);
+                    expect_mask[expect_count - 1] = {32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF};
+                end
+                "errors_running": begin
+                    void'($sscanf(line, "%s %d", command, a1));
+                    errors_running = a1[0];
+                end
                 "expect_stage": begin
                     h1 = equalize_most > 65535 ? 32'hFFFF : equalize_most;
                     h2 = estimate_most > 65535 ? 32'hFFFF : estimate_most;
@@ -812,7 +862,7 @@ module tb_burst_writer;
                 "status": begin
                     void'($sscanf(line, "%s %h %h", command, h1, h2));
                     link_status = h1;
-                    lane_errors = h2;
+                    status_errors = h2;
                 end
                 default: fail($sformatf("unknown command %s", command));
             endcase
@@ -826,8 +876,10 @@ module tb_burst_writer;
             fail($sformatf("%0d of %0d estimator jobs seen", estimate_order_seen, estimate_order_count));
         if (equalize_order_seen != equalize_order_count)
             fail($sformatf("%0d of %0d equalizer jobs seen", equalize_order_seen, equalize_order_count));
-        $display("%s: %0d reports, %0d estimator jobs, %0d equalizer jobs, %0d refused reads, %0d cycles",
-                 case_name, expect_matched, estimate_jobs, equalize_jobs, refused, cycle);
+        if (clear_values.size() != 0)
+            fail($sformatf("%0d lane_errors_clear cycles without a LANE_ERRORS reply", clear_values.size()));
+        $display("%s: %0d reports, %0d estimator jobs, %0d equalizer jobs, %0d refused reads, %0d lane error clears, %0d cycles",
+                 case_name, expect_matched, estimate_jobs, equalize_jobs, refused, clears, cycle);
         if (errors == 0)
             $display("PASS %s", case_name);
         else
diff --git a/tests/unit/link/link_bench.sv b/tests/unit/link/link_bench.sv
index d2bdefe..5aeb591 100644
--- a/tests/unit/link/link_bench.sv
+++ b/tests/unit/link/link_bench.sv
@@ -26,6 +26,7 @@ module link_bench;
     logic [3:0]   lane_valid = 4'd0;
     logic [31:0]  cfg_time_base = 32'd0;
     logic [15:0]  cfg_link_timeout = 16'd64;
+    logic         lane_errors_clear = 1'b0;
 
     wire          frame_valid;
     wire [31:0]   frame_time;
@@ -72,7 +73,8 @@ module link_bench;
         .link_event_cause(link_event_cause),
         .link_event_lanes(link_event_lanes),
         .link_status     (link_status),
-        .lane_errors     (lane_errors)
+        .lane_errors     (lane_errors),
+        .lane_errors_clear(lane_errors_clear)
     );
 
     int errors = 0;
@@ -240,6 +242,48 @@ module link_bench;
         core_rst_n = 1'b1;
     endtask
 
+    // LANE_ERRORS READ
+    // The writer's read strobe, raised for one cycle of the given kind: no frame
+    // counted, a frame counted without errors, or a frame with errors on lane N.
+    // The deskew's count registers are looked at to find that cycle.
+    function automatic bit read_cycle(input string kind);
+        logic [15:0] steps = {dut.deskew.errors[3].step, dut.deskew.errors[2].step,
+                              dut.deskew.errors[1].step, dut.deskew.errors[0].step};
+        if (kind == "idle")
+            return !dut.deskew.error_valid;
+        if (kind == "frame")
+            return dut.deskew.error_valid && steps == 16'd0;
+        return dut.deskew.error_valid && steps[4 * kind.substr(4, 4).atoi() +: 4] != 4'd0;
+    endfunction
+
+    task automatic read_errors(input string value, input string after, input string kind);
+        logic [31:0] taken;
+        longint      deadline = $time + 400_000_000;
+        if (kind != "idle" && kind != "frame" && !(kind.len() == 5 && kind.substr(0, 3) == "lane" && kind[4] inside {"0", "1", "2", "3"})) begin
+            fail({"unknown read cycle ", kind});
+            return;
+        end
+        @(posedge core_clk);
+        #300;
+        while (!read_cycle(kind) && $time < deadline) begin
+            @(posedge core_clk);
+            #300;
+        end
+        if (!read_cycle(kind)) begin
+            fail({"no ", kind, " cycle for a LANE_ERRORS read"});
+            return;
+        end
+        taken = lane_errors;
+        lane_errors_clear = 1'b1;
+        @(posedge core_clk);
+        #300;
+        lane_errors_clear = 1'b0;
+        if (taken !== value.atohex())
+            fail($sformatf("LANE_ERRORS read %h, expected %s", taken, value));
+        if (lane_errors !== after.atohex())
+            fail($sformatf("LANE_ERRORS %h after the read (%s cycle), expected %s", lane_errors, kind, after));
+    endtask
+
     // Splits a script line at blanks into a command and up to three arguments.
     task automatic split(input string line, output string command, output string arguments [3], output int fields);
         string word = "";
@@ -317,6 +361,7 @@ module link_bench;
                     if (lane_errors !== arguments[0].atohex())
                         fail($sformatf("LANE_ERRORS %h, expected %s", lane_errors, arguments[0]));
                 end
+                "read": read_errors(arguments[0], arguments[1], arguments[2]);
                 "status": begin
                     if ((link_status & arguments[1].atohex()) !== arguments[0].atohex())
                         fail($sformatf("LINK_STATUS %h, expected %s under mask %s", link_status, arguments[0], arguments[1]));
diff --git a/tests/unit/link/link_harness.v b/tests/unit/link/link_harness.v
index 0a9418a..3040eec 100644
--- a/tests/unit/link/link_harness.v
+++ b/tests/unit/link/link_harness.v
@@ -33,7 +33,8 @@ module link_harness (
     output wire [5:0]   link_event_cause,
     output wire [7:0]   link_event_lanes,
     output wire [31:0]  link_status,
-    output wire [31:0]  lane_errors
+    output wire [31:0]  lane_errors,
+    input  wire         lane_errors_clear
 );
 
     wire core_sync_rst_n;
diff --git a/tests/unit/link/link_section.vh b/tests/unit/link/link_section.vh
index 83e018e..59b4235 100644
--- a/tests/unit/link/link_section.vh
+++ b/tests/unit/link/link_section.vh
@@ -87,5 +87,6 @@
         .link_event_cause(link_event_cause),
         .link_event_lanes(link_event_lanes),
         .link_status     (link_status),
-        .lane_errors     (lane_errors)
+        .lane_errors     (lane_errors),
+        .lane_errors_clear(lane_errors_clear)
     );
diff --git a/tests/unit/link/make_case.py b/tests/unit/link/make_case.py
index 89d352f..d630baa 100644
--- a/tests/unit/link/make_case.py
+++ b/tests/unit/link/make_case.py
@@ -24,6 +24,11 @@ def stream_settings(case_path):
                 elif key == "corrupt":
                     settings["corrupt"].append(tuple(int(value, 0) for value in fields[index + 1:index + 6]))
                     index += 6
+                elif key == "corrupt_run":
+                    lane, first, count, position, octet, control = (int(value, 0) for value in fields[index + 1:index + 7])
+                    for frame in range(first, first + count):
+                        settings["corrupt"].append((lane, frame, position, octet, control))
+                    index += 7
                 else:
                     settings[key] = int(fields[index + 1])
                     index += 2
