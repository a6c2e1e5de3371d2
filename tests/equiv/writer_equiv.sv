// Miter of the burst writer and its mutated copy, with the estimator reduced to its handshake.
module writer_equiv (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [63:0]  plan_tdata,
    input  wire         plan_tvalid,
    input  wire         plan_tlast,
    input  wire         rpt_tready,

    input  wire         frame_valid,
    input  wire [31:0]  frame_time,
    input  wire [127:0] frame_data,
    input  wire         link_up,
    input  wire         link_event,
    input  wire [3:0]   link_event_code,
    input  wire [5:0]   link_event_cause,
    input  wire [7:0]   link_event_lanes,
    input  wire [31:0]  link_status,
    input  wire [31:0]  lane_errors,

    input  wire         est_finish,
    input  wire         est_rd_req,
    input  wire [4:0]   est_rd_row,
    input  wire [15:0]  est_done_freq,

    input  wire         eq_job_ready,
    input  wire         eq_rd_en,
    input  wire [2:0]   eq_rd_buffer,
    input  wire [7:0]   eq_rd_row,
    input  wire         eq_done_valid,
    input  wire [2:0]   eq_done_buffer
);

    localparam OUT = 1 + 32 + 3 + 32 + 16 + 1 + 3 + 1 + 128 + 1 + 3 + 2 + 6 + 1 + 10 + 11 + 32 + 16 + 128
                   + 4 + 5 + 5 + 7 * 28 + 1;

    // ESTIMATOR HANDSHAKE
    wire       original_est_job_valid;
    wire [2:0] original_est_job_buffer;
    wire       est_job_ready;
    wire       est_done_valid;
    wire [2:0] est_done_buffer;

    estimator_handshake estimator (
        .clk        (clk),
        .rst_n      (rst_n),
        .job_valid  (original_est_job_valid),
        .job_buffer (original_est_job_buffer),
        .job_ready  (est_job_ready),
        .finish     (est_finish),
        .done_valid (est_done_valid),
        .done_buffer(est_done_buffer)
    );

    // WRITERS
    wire [OUT-1:0] original_out;
    wire [OUT-1:0] mutant_out;

    burst_writer original (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .plan_tdata(plan_tdata), .plan_tvalid(plan_tvalid), .plan_tlast(plan_tlast),
        .plan_tready(original_out[0]),
        .rpt_tdata(original_out[32:1]), .rpt_tvalid(original_out[33]), .rpt_tlast(original_out[34]),
        .rpt_tuser(original_out[35]), .rpt_tready(rpt_tready),
        .frame_valid(frame_valid), .frame_time(frame_time), .frame_data(frame_data),
        .link_up(link_up), .link_event(link_event), .link_event_code(link_event_code),
        .link_event_cause(link_event_cause), .link_event_lanes(link_event_lanes),
        .link_status(link_status), .lane_errors(lane_errors),
        .cfg_time_base(original_out[67:36]), .cfg_link_timeout(original_out[83:68]),
        .est_job_valid(original_est_job_valid), .est_job_buffer(original_est_job_buffer),
        .est_job_ready(est_job_ready),
        .est_rd_req(est_rd_req), .est_rd_buffer(est_done_buffer), .est_rd_row(est_rd_row),
        .est_rd_grant(original_out[88]), .est_rd_data(original_out[216:89]),
        .est_done_valid(est_done_valid), .est_done_buffer(est_done_buffer), .est_done_freq(est_done_freq),
        .eq_job_valid(original_out[217]), .eq_job_ready(eq_job_ready),
        .eq_job_buffer(original_out[220:218]), .eq_job_carrier(original_out[222:221]),
        .eq_job_terminal(original_out[228:223]), .eq_job_mod(original_out[229]),
        .eq_job_length(original_out[239:230]), .eq_job_tag(original_out[250:240]),
        .eq_job_time(original_out[282:251]), .eq_job_freq(original_out[298:283]),
        .eq_rd_en(eq_rd_en), .eq_rd_buffer(eq_rd_buffer), .eq_rd_row(eq_rd_row),
        .eq_rd_data(original_out[426:299]),
        .eq_done_valid(eq_done_valid), .eq_done_buffer(eq_done_buffer),
        .cfg_mu_shift(original_out[430:427]), .cfg_kp_shift(original_out[435:431]),
        .cfg_ki_shift(original_out[440:436]), .cfg_default_taps(original_out[OUT-2:441]),
        .lane_errors_clear(original_out[OUT-1])
    );

    assign original_out[84] = original_est_job_valid;
    assign original_out[87:85] = original_est_job_buffer;

    burst_writer_mutant mutant (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .plan_tdata(plan_tdata), .plan_tvalid(plan_tvalid), .plan_tlast(plan_tlast),
        .plan_tready(mutant_out[0]),
        .rpt_tdata(mutant_out[32:1]), .rpt_tvalid(mutant_out[33]), .rpt_tlast(mutant_out[34]),
        .rpt_tuser(mutant_out[35]), .rpt_tready(rpt_tready),
        .frame_valid(frame_valid), .frame_time(frame_time), .frame_data(frame_data),
        .link_up(link_up), .link_event(link_event), .link_event_code(link_event_code),
        .link_event_cause(link_event_cause), .link_event_lanes(link_event_lanes),
        .link_status(link_status), .lane_errors(lane_errors),
        .cfg_time_base(mutant_out[67:36]), .cfg_link_timeout(mutant_out[83:68]),
        .est_job_valid(mutant_out[84]), .est_job_buffer(mutant_out[87:85]),
        .est_job_ready(est_job_ready),
        .est_rd_req(est_rd_req), .est_rd_buffer(est_done_buffer), .est_rd_row(est_rd_row),
        .est_rd_grant(mutant_out[88]), .est_rd_data(mutant_out[216:89]),
        .est_done_valid(est_done_valid), .est_done_buffer(est_done_buffer), .est_done_freq(est_done_freq),
        .eq_job_valid(mutant_out[217]), .eq_job_ready(eq_job_ready),
        .eq_job_buffer(mutant_out[220:218]), .eq_job_carrier(mutant_out[222:221]),
        .eq_job_terminal(mutant_out[228:223]), .eq_job_mod(mutant_out[229]),
        .eq_job_length(mutant_out[239:230]), .eq_job_tag(mutant_out[250:240]),
        .eq_job_time(mutant_out[282:251]), .eq_job_freq(mutant_out[298:283]),
        .eq_rd_en(eq_rd_en), .eq_rd_buffer(eq_rd_buffer), .eq_rd_row(eq_rd_row),
        .eq_rd_data(mutant_out[426:299]),
        .eq_done_valid(eq_done_valid), .eq_done_buffer(eq_done_buffer),
        .cfg_mu_shift(mutant_out[430:427]), .cfg_kp_shift(mutant_out[435:431]),
        .cfg_ki_shift(mutant_out[440:436]), .cfg_default_taps(mutant_out[OUT-2:441]),
        .lane_errors_clear(mutant_out[OUT-1])
    );

    // RAM PORTS
    // The script removes the mutant's RAMs and gives it the original's read
    // data. That holds only while both drive the same RAM pins in every cycle.
    wire [7:0] ram_ports_match;

    for (genvar b = 0; b < 8; b = b + 1) begin : ram_check
        assign ram_ports_match[b] =
            {original.ram[b].memory.enable, original.ram[b].memory.write,
             original.ram[b].memory.address, original.ram[b].memory.write_data} ==
            {mutant.ram[b].memory.enable, mutant.ram[b].memory.write,
             mutant.ram[b].memory.address, mutant.ram[b].memory.write_data};
    end

    // PROPERTIES
    // outputs_match is the claim. The rest strengthens the induction: the
    // original's flag is set exactly while a job is out or its end is being
    // reported, and then the mutant's flag is set with the same count.
    wire original_running = original.estimate_running;
    wire mutant_running = mutant.estimate_running;
    wire [15:0] original_cycles = original.estimate_cycles;
    wire [15:0] mutant_cycles = mutant.estimate_cycles;

    wire outputs_match = original_out == mutant_out;
    wire job_flag = original_running == (estimator.busy | est_done_valid);
    wire done_idle = ~(est_done_valid & estimator.busy);
    wire counts_match = ~original_running | (mutant_running & (mutant_cycles == original_cycles));

    always @* begin
        assert (outputs_match);
        assert (&ram_ports_match);
        assert (job_flag);
        assert (done_idle);
        assert (counts_match);
    end

endmodule

// BUFFER RAM MACRO, CUT OUT
(* blackbox *)
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);
endmodule
