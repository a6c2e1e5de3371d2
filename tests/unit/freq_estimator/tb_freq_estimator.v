`timescale 1ns / 1ps
// Unit testbench of the frequency estimator against the model's vectors.
module tb_freq_estimator;

    parameter CASES = 18;
    parameter CASE_DIR = "tests/cases/freq_estimator";
    parameter REFUSALS = 1;

    reg          clk;
    reg          rst_n;
    reg          est_job_valid;
    reg  [2:0]   est_job_buffer;
    wire         est_job_ready;
    wire         est_rd_req;
    wire [2:0]   est_rd_buffer;
    wire [4:0]   est_rd_row;
    wire         est_rd_grant;
    reg  [127:0] est_rd_data;
    wire         est_done_valid;
    wire [2:0]   est_done_buffer;
    wire [15:0]  est_done_freq;

    freq_estimator dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .est_job_valid  (est_job_valid),
        .est_job_buffer (est_job_buffer),
        .est_job_ready  (est_job_ready),
        .est_rd_req     (est_rd_req),
        .est_rd_buffer  (est_rd_buffer),
        .est_rd_row     (est_rd_row),
        .est_rd_grant   (est_rd_grant),
        .est_rd_data    (est_rd_data),
        .est_done_valid (est_done_valid),
        .est_done_buffer(est_done_buffer),
        .est_done_freq  (est_done_freq)
    );

    initial clk = 1'b0;
    always #0.625 clk = ~clk;

    // VECTORS
    reg [127:0] rows [0:CASES * 32 - 1];
    reg [15:0]  expected [0:CASES - 1];

    initial begin
        $readmemh({CASE_DIR, "/rows.hex"}, rows);
        $readmemh({CASE_DIR, "/expected.hex"}, expected);
    end

    // WRITER READ PORT
    // Grants are refused in runs, as when the writer is filling the same buffer.
    reg [31:0]  lfsr;
    reg         pipe_valid;
    reg [4:0]   pipe_row;
    reg [2:0]   pipe_buffer;
    integer     current_case;
    integer     errors;
    integer     refusals;

    always @(posedge clk) begin
        if (!rst_n)
            lfsr <= 32'h1311_6554;
        else
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end

    assign est_rd_grant = REFUSALS == 0 || lfsr[3:0] > 4'd4 || lfsr[9:8] == 2'd3;

    always @(posedge clk) begin
        pipe_valid <= rst_n && est_rd_req && est_rd_grant;
        pipe_row <= est_rd_row;
        pipe_buffer <= est_rd_buffer;
        if (est_rd_req && !est_rd_grant)
            refusals = refusals + 1;
        if (pipe_valid) begin
            est_rd_data <= rows[current_case * 32 + pipe_row];
            if (pipe_buffer !== est_job_buffer) begin
                $display("ERROR case %0d: read of buffer %0d, job is in buffer %0d", current_case, pipe_buffer, est_job_buffer);
                errors = errors + 1;
            end
        end else begin
            est_rd_data <= {lfsr, ~lfsr, lfsr ^ 32'h5a5a_a5a5, lfsr + 32'd1};
        end
    end

    // JOBS
    integer n;
    integer cycles;
    integer worst;
    integer done_count;
    reg     counting;

    always @(posedge clk) begin
        if (counting)
            cycles = cycles + 1;
    end

    always @(negedge clk) begin
        if (est_done_valid)
            done_count = done_count + 1;
    end

    task run_case;
        input integer index;
        input integer cut_after;
        begin
            current_case = index;
            est_job_buffer = index % 8;
            est_job_valid = 1'b1;
            while (!est_job_ready) begin
                @(posedge clk);
                #0.1;
            end
            @(posedge clk);
            #0.1;
            est_job_valid = 1'b0;
            cycles = 0;
            counting = 1'b1;
            if (cut_after > 0) begin
                repeat (cut_after) @(posedge clk);
                #0.1;
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #0.1;
                rst_n = 1'b1;
                counting = 1'b0;
                $display("case %2d cut by a reset after %0d cycles", index, cut_after);
            end else begin
                while (!est_done_valid) begin
                    @(posedge clk);
                    #0.1;
                end
                counting = 1'b0;
                if (cycles > worst)
                    worst = cycles;
                if (est_done_freq !== expected[index] || est_done_buffer !== index % 8) begin
                    $display("MISMATCH case %2d: frequency %0d expected %0d, buffer %0d, %0d cycles",
                             index, $signed(est_done_freq), $signed(expected[index]), est_done_buffer, cycles);
                    errors = errors + 1;
                end else begin
                    $display("case %2d: frequency %6d, %0d cycles", index, $signed(est_done_freq), cycles);
                end
            end
        end
    endtask

    initial begin
        errors = 0;
        refusals = 0;
        worst = 0;
        done_count = 0;
        counting = 1'b0;
        rst_n = 1'b0;
        est_job_valid = 1'b0;
        est_job_buffer = 3'd0;
        current_case = 0;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;

        // a job cut by a reset must leave nothing behind
        run_case(3, 400);
        done_count = 0;
        for (n = 0; n < CASES; n = n + 1)
            run_case(n, 0);
        repeat (20) @(posedge clk);
        if (done_count != CASES) begin
            $display("ERROR: %0d done pulses for %0d jobs", done_count, CASES);
            errors = errors + 1;
        end
        $display("FIGURE estimator_cycles %0d", worst);
        $display("refused read requests: %0d", refusals);
        if (errors == 0)
            $display("PASS %0d cases", CASES);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
