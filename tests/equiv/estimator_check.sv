// Check that the estimator's handshake is one that the miter's handshake model allows.
module estimator_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         est_job_valid,
    input  wire [2:0]   est_job_buffer,
    input  wire         est_rd_grant,
    input  wire [127:0] est_rd_data
);

    wire        est_job_ready;
    wire        est_rd_req;
    wire [2:0]  est_rd_buffer;
    wire [4:0]  est_rd_row;
    wire        est_done_valid;
    wire [2:0]  est_done_buffer;
    wire [15:0] est_done_freq;

    freq_estimator estimator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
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

    wire       model_ready;
    wire       model_done;
    wire [2:0] model_buffer;

    estimator_handshake model (
        .clk        (clk),
        .rst_n      (rst_n),
        .job_valid  (est_job_valid),
        .job_buffer (est_job_buffer),
        .job_ready  (model_ready),
        .finish     (estimator.finish),
        .done_valid (model_done),
        .done_buffer(model_buffer)
    );

    always @* begin
        assert (model_ready == est_job_ready);
        assert (model_done == est_done_valid);
        assert (model_buffer == est_done_buffer);
        assert (model_buffer == est_rd_buffer);
    end

endmodule

// ESTIMATOR RAM MACRO, CUT OUT
(* blackbox *)
module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);
endmodule
