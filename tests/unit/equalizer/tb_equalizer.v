// Equalizer unit testbench: jobs, a 2-cycle burst buffer, soft packets and written-back taps against model vectors.
`timescale 1ns / 1ps

module tb_equalizer;

    parameter FFE_TAPS = 4;
    parameter CASES = "tests/cases/equalizer/taps4";
    parameter JOBS = 10;
    parameter ROWS = 1381;
    parameter BEATS = 943;
    parameter CYCLE_LIMIT = 200000;     // watchdog, 2 ns of simulated time per cycle

    localparam TAP_BITS = (FFE_TAPS + 3) * 28;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.625 clk = ~clk;

    // VECTORS
    reg [127:0] jobs [0:JOBS-1];
    reg [255:0] default_taps [0:JOBS-1];
    reg [255:0] expected_taps [0:JOBS-1];
    reg [127:0] rows [0:ROWS-1];
    reg [65:0]  beats [0:BEATS-1];
    reg [23:0]  sent [0:BEATS-1];       // per beat: LLR margin, check mask, transmitted bits

    initial begin
        $readmemh({CASES, "/jobs.hex"}, jobs);
        $readmemh({CASES, "/default_taps.hex"}, default_taps);
        $readmemh({CASES, "/taps.hex"}, expected_taps);
        $readmemh({CASES, "/rows.hex"}, rows);
        $readmemh({CASES, "/soft.hex"}, beats);
        $readmemh({CASES, "/bits.hex"}, sent);
    end

    // DEVICE UNDER TEST
    reg                 job_valid = 1'b0;
    reg  [127:0]        job = 128'd0;
    wire                job_ready;
    wire                rd_en;
    wire [2:0]          rd_buffer;
    wire [7:0]          rd_row;
    reg  [127:0]        rd_data;
    wire                done_valid;
    wire [2:0]          done_buffer;
    reg  [TAP_BITS-1:0] cfg_default_taps;
    wire [63:0]         soft_tdata;
    wire                soft_tvalid;
    wire                soft_tlast;
    wire                soft_tuser;
    reg                 soft_tready = 1'b1;

    equalizer #(
        .FFE_TAPS(FFE_TAPS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .eq_job_valid    (job_valid),
        .eq_job_buffer   (job[2:0]),
        .eq_job_carrier  (job[4:3]),
        .eq_job_terminal (job[10:5]),
        .eq_job_mod      (job[11]),
        .eq_job_length   (job[21:12]),
        .eq_job_tag      (job[32:22]),
        .eq_job_time     (job[64:33]),
        .eq_job_freq     (job[80:65]),
        .eq_job_ready    (job_ready),
        .eq_rd_en        (rd_en),
        .eq_rd_buffer    (rd_buffer),
        .eq_rd_row       (rd_row),
        .eq_rd_data      (rd_data),
        .eq_done_valid   (done_valid),
        .eq_done_buffer  (done_buffer),
        .cfg_mu_shift    (job[84:81]),
        .cfg_kp_shift    (job[89:85]),
        .cfg_ki_shift    (job[94:90]),
        .cfg_default_taps(cfg_default_taps),
        .soft_tdata      (soft_tdata),
        .soft_tvalid     (soft_tvalid),
        .soft_tlast      (soft_tlast),
        .soft_tuser      (soft_tuser),
        .soft_tready     (soft_tready)
    );

    integer errors = 0;
    integer current = -1;           // job being equalized
    integer row_base = 0;           // first row of the current job in rows[]
    integer beat_count = 0;
    integer taps_checked = 0;
    integer done_count = 0;
    integer cycle = 0;
    integer accept_cycle = 0;
    integer seed = 7;

    always @(posedge clk) cycle <= cycle + 1;

    // BURST BUFFER: the row is valid exactly 2 cycles after the request
    reg        request_1 = 1'b0;
    reg [7:0]  request_row;
    reg [2:0]  request_buffer;

    always @(posedge clk) begin
        request_1 <= rd_en;
        request_row <= rd_row;
        request_buffer <= rd_buffer;
        if (request_1) begin
            if (request_buffer !== job[2:0] || request_row >= (job[21:12] + 1) / 2) begin
                $display("ERROR cycle %0d: read of buffer %0d row %0d outside job %0d", cycle, request_buffer, request_row, current);
                errors = errors + 1;
            end
            rd_data <= rows[row_base + request_row];
        end else begin
            rd_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
    end

    // SOFT STREAM READY PATTERN
    always @(posedge clk) begin
        case (job[96:95])
            2'd0: soft_tready <= 1'b1;
            2'd1: soft_tready <= $random(seed) & 1;
            default: soft_tready <= (cycle % 48) < 6;
        endcase
    end

    // HARD DECISIONS
    // A zero LLR carries no decision, so it counts as a wrong one.
    integer decisions_expected = 0;
    integer decisions_checked = 0;
    integer wrong_decisions = 0;
    integer low_llrs = 0;
    integer burst = -1;                 // burst of the current soft packet
    integer wrong_bursts = 0;
    integer last_wrong_burst = -1;

    task check_decisions(input integer index, input [63:0] data);
        integer j;
        integer value;
        begin
            for (j = 0; j < 8; j = j + 1) begin
                if (sent[index][8 + j]) begin
                    value = $signed(data[8 * j +: 8]);
                    if (value == 0 || (value < 0) != sent[index][j]) begin
                        if (wrong_decisions < 10)
                            $display("ERROR job %0d beat %0d: LLR %0d is %0d, transmitted bit %0d", burst,
                                     index, j, value, sent[index][j]);
                        if (last_wrong_burst != burst)
                            wrong_bursts = wrong_bursts + 1;
                        last_wrong_burst = burst;
                        wrong_decisions = wrong_decisions + 1;
                        errors = errors + 1;
                    end else if ((value < 0 ? -value : value) < sent[index][23:16]) begin
                        if (low_llrs < 10)
                            $display("ERROR job %0d beat %0d: LLR %0d is %0d, below the clean margin %0d", burst,
                                     index, j, value, sent[index][23:16]);
                        low_llrs = low_llrs + 1;
                        errors = errors + 1;
                    end
                    decisions_checked = decisions_checked + 1;
                end
            end
        end
    endtask

    // SOFT STREAM CHECK
    always @(posedge clk) begin
        if (rst_n && soft_tvalid && soft_tready) begin
            if (beat_count >= BEATS) begin
                $display("ERROR cycle %0d: unexpected beat %h", cycle, soft_tdata);
                errors = errors + 1;
            end else if ({soft_tlast, soft_tuser, soft_tdata} !== beats[beat_count]) begin
                $display("ERROR cycle %0d: beat %0d is %b %b %h, expected %b %b %h", cycle, beat_count,
                         soft_tlast, soft_tuser, soft_tdata,
                         beats[beat_count][65], beats[beat_count][64], beats[beat_count][63:0]);
                errors = errors + 1;
            end
            if (soft_tuser)
                burst = burst + 1;
            if (beat_count < BEATS)
                check_decisions(beat_count, soft_tdata);
            beat_count = beat_count + 1;
        end
    end

    // WRITTEN-BACK TAPS
    always @(posedge clk) begin
        if (dut.tap_store.write) begin
            if (dut.taps !== expected_taps[current][TAP_BITS-1:0]) begin
                $display("ERROR job %0d: taps written back %h, expected %h", current, dut.taps,
                         expected_taps[current][TAP_BITS-1:0]);
                errors = errors + 1;
            end
            taps_checked = taps_checked + 1;
        end
    end

    // DONE
    always @(posedge clk) begin
        if (done_valid) begin
            if (done_buffer !== job[2:0]) begin
                $display("ERROR job %0d: done for buffer %0d", current, done_buffer);
                errors = errors + 1;
            end
            $display("job %0d: %0d symbols, modulation %0d, ready mode %0d, %0d cycles from accept to done",
                     current, job[21:12], job[11], job[96:95], cycle - accept_cycle);
            if (job[96:95] == 2'd0 && job[21:12] == 10'd512)
                $display("FIGURE eq_burst_cycles %0d", cycle - accept_cycle);
            done_count = done_count + 1;
        end
    end

    // JOB HANDSHAKE
    reg accepted = 1'b0;

    always @(posedge clk) begin
        if (job_valid && job_ready) begin
            job_valid <= 1'b0;
            accepted <= 1'b1;
            accept_cycle <= cycle;
        end
    end

    // JOB SEQUENCE
    integer n;
    integer gap;
    integer expected_beats = 0;

    initial begin
        repeat (5) @(posedge clk);
        for (n = 0; n < BEATS; n = n + 1) begin
            if (^sent[n] === 1'bx) begin
                $display("ERROR bits.hex has no valid line for beat %0d", n);
                errors = errors + 1;
            end else begin
                for (gap = 0; gap < 8; gap = gap + 1)
                    decisions_expected = decisions_expected + sent[n][8 + gap];
            end
        end
        rst_n <= 1'b1;
        for (n = 0; n < JOBS; n = n + 1) begin
            if (jobs[n][97]) begin
                while (beat_count < expected_beats)
                    @(posedge clk);
                @(posedge clk);
                rst_n <= 1'b0;
                repeat (3) @(posedge clk);
                rst_n <= 1'b1;
            end
            gap = $random(seed) & 7;
            repeat (gap) @(posedge clk);
            if (n > 0)
                row_base = row_base + (jobs[n-1][21:12] + 1) / 2;
            job <= jobs[n];
            cfg_default_taps <= default_taps[n][TAP_BITS-1:0];
            current = n;
            accepted <= 1'b0;
            job_valid <= 1'b1;
            @(posedge clk);
            while (!accepted)
                @(posedge clk);
            while (done_count <= n)
                @(posedge clk);
            expected_beats = expected_beats + 1 + ((jobs[n][21:12] - 64) * (jobs[n][11] ? 4 : 2) + 7) / 8;
        end
        while (beat_count < BEATS && cycle < CYCLE_LIMIT)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (beat_count != BEATS) begin
            $display("ERROR %0d beats received, %0d expected", beat_count, BEATS);
            errors = errors + 1;
        end
        if (decisions_checked != decisions_expected) begin
            $display("ERROR %0d hard decisions checked, %0d expected", decisions_checked, decisions_expected);
            errors = errors + 1;
        end
        if (taps_checked != JOBS) begin
            $display("ERROR %0d tap write-backs, %0d expected", taps_checked, JOBS);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0d jobs, %0d beats, %0d tap sets, %0d hard decisions, 0 wrong", JOBS, BEATS,
                     taps_checked, decisions_checked);
        else
            $display("FAIL %0d errors, %0d jobs, %0d hard decisions, %0d wrong in %0d bursts, %0d LLRs below the clean margin",
                     errors, JOBS, decisions_checked, wrong_decisions, wrong_bursts, low_llrs);
        $finish;
    end

    initial begin
        #(CYCLE_LIMIT * 2);
        $display("FAIL timeout");
        $finish;
    end

endmodule
