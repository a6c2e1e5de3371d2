// Four-carrier burst QAM/PSK demodulator tile.
module greigite_bdm #(
    parameter FFE_TAPS = 3
) (
    // CORE CLOCK AND RESET
    input  wire         core_clk,
    input  wire         core_rst_n,

    // WEST EDGE LANES
    input  wire         lane0_clk,
    input  wire         lane0_rst_n,
    input  wire [31:0]  lane0_data,
    input  wire [3:0]   lane0_ctrl,
    input  wire         lane0_valid,
    input  wire         lane1_clk,
    input  wire         lane1_rst_n,
    input  wire [31:0]  lane1_data,
    input  wire [3:0]   lane1_ctrl,
    input  wire         lane1_valid,
    input  wire         lane2_clk,
    input  wire         lane2_rst_n,
    input  wire [31:0]  lane2_data,
    input  wire [3:0]   lane2_ctrl,
    input  wire         lane2_valid,
    input  wire         lane3_clk,
    input  wire         lane3_rst_n,
    input  wire [31:0]  lane3_data,
    input  wire [3:0]   lane3_ctrl,
    input  wire         lane3_valid,

    // NORTH EDGE PLAN STREAM
    input  wire [63:0]  plan_tdata,
    input  wire         plan_tvalid,
    input  wire         plan_tlast,
    output wire         plan_tready,

    // NORTH EDGE REPORT STREAM
    output wire [31:0]  rpt_tdata,
    output wire         rpt_tvalid,
    output wire         rpt_tlast,
    output wire         rpt_tuser,
    input  wire         rpt_tready,

    // EAST EDGE SOFT-BIT STREAM
    output wire [63:0]  soft_tdata,
    output wire         soft_tvalid,
    output wire         soft_tlast,
    output wire         soft_tuser,
    input  wire         soft_tready,

    // SOUTH EDGE SCAN
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam TAP_BITS = (FFE_TAPS + 3) * 28;

    // RESET SYNCHRONIZERS
    wire core_sync_rst_n;

    reset_sync core_reset_sync (
        .clk        (core_clk),
        .async_rst_n(core_rst_n),
        .sync_rst_n (core_sync_rst_n)
    );

    // LANE RECEIVERS, ELASTIC BUFFERS AND DESKEW
    wire         frame_valid;
    wire [31:0]  frame_time;
    wire [127:0] frame_data;
    wire         link_up;
    wire         link_event;
    wire [3:0]   link_event_code;
    wire [5:0]   link_event_cause;
    wire [7:0]   link_event_lanes;
    wire [31:0]  link_status;
    wire [31:0]  lane_errors;
    wire         lane_errors_clear;
    wire [31:0]  cfg_time_base;     // from the writer's registers
    wire [15:0]  cfg_link_timeout;

    wire [3:0]   lane_clk   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
    wire [3:0]   lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
    wire [127:0] lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
    wire [15:0]  lane_ctrl  = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};
    wire [3:0]   lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

    wire         link_arm;
    wire         link_read;
    wire [183:0] lane_words;
    wire [3:0]   lane_available;
    wire [3:0]   lane_ack;
    wire [3:0]   lane_released;
    wire [3:0]   lane_in_sync;
    wire [3:0]   lane_fault;
    wire [3:0]   lane_overflow;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire        sync_rst_n;
            wire        arm;
            wire        write;
            wire [36:0] write_data;
            wire        in_sync;
            wire        fault;

            reset_sync lane_reset_sync (
                .clk        (lane_clk[lane]),
                .async_rst_n(lane_rst_n[lane]),
                .sync_rst_n (sync_rst_n)
            );

            lane_receiver receiver (
                .clk       (lane_clk[lane]),
                .rst_n     (sync_rst_n),
                .lane_data (lane_data[32*lane +: 32]),
                .lane_ctrl (lane_ctrl[4*lane +: 4]),
                .lane_valid(lane_valid[lane]),
                .arm       (arm),
                .write     (write),
                .write_data(write_data),
                .in_sync   (in_sync),
                .fault     (fault)
            );

            elastic_buffer buffer (
                .write_clk    (lane_clk[lane]),
                .write_rst_n  (sync_rst_n),
                .write        (write),
                .write_data   ({9'd0, write_data}),
                .write_in_sync(in_sync),
                .write_fault  (fault),
                .write_arm    (arm),
                .read_clk     (core_clk),
                .arm          (link_arm),
                .read         (link_read),
                .read_data    (lane_words[46*lane +: 46]),
                .available    (lane_available[lane]),
                .ack          (lane_ack[lane]),
                .released     (lane_released[lane]),
                .in_sync      (lane_in_sync[lane]),
                .fault        (lane_fault[lane]),
                .overflow     (lane_overflow[lane])
            );
        end
    endgenerate

    deskew_transport deskew (
        .clk             (core_clk),
        .rst_n           (core_sync_rst_n),
        .cfg_time_base   (cfg_time_base),
        .cfg_link_timeout(cfg_link_timeout),
        .lane_available  (lane_available),
        .lane_ack        (lane_ack),
        .lane_released   (lane_released),
        .lane_in_sync    (lane_in_sync),
        .lane_fault      (lane_fault),
        .lane_overflow   (lane_overflow),
        .lane_words      (lane_words),
        .arm             (link_arm),
        .read            (link_read),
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

    // BURST WRITER
    wire                est_job_valid;
    wire                est_job_ready;
    wire [2:0]          est_job_buffer;
    wire                est_rd_req;
    wire [2:0]          est_rd_buffer;
    wire [4:0]          est_rd_row;
    wire                est_rd_grant;
    wire [127:0]        est_rd_data;
    wire                est_done_valid;
    wire [2:0]          est_done_buffer;
    wire [15:0]         est_done_freq;
    wire                eq_job_valid;
    wire                eq_job_ready;
    wire [2:0]          eq_job_buffer;
    wire [1:0]          eq_job_carrier;
    wire [5:0]          eq_job_terminal;
    wire                eq_job_mod;
    wire [9:0]          eq_job_length;
    wire [10:0]         eq_job_tag;
    wire [31:0]         eq_job_time;
    wire [15:0]         eq_job_freq;
    wire                eq_rd_en;
    wire [2:0]          eq_rd_buffer;
    wire [7:0]          eq_rd_row;
    wire [127:0]        eq_rd_data;
    wire                eq_done_valid;
    wire [2:0]          eq_done_buffer;
    wire [3:0]          cfg_mu_shift;
    wire [4:0]          cfg_kp_shift;
    wire [4:0]          cfg_ki_shift;
    wire [TAP_BITS-1:0] cfg_default_taps;
    wire                writer_plan_tready;
    wire                writer_rpt_tvalid;
    wire                eq_soft_tvalid;

    burst_writer #(
        .FFE_TAPS(FFE_TAPS)
    ) writer (
        .clk               (core_clk),
        .rst_n             (core_sync_rst_n),
        .scan_en           (scan_en),
        .plan_tdata        (plan_tdata),
        .plan_tvalid       (plan_tvalid),
        .plan_tlast        (plan_tlast),
        .plan_tready       (writer_plan_tready),
        .rpt_tdata         (rpt_tdata),
        .rpt_tvalid        (writer_rpt_tvalid),
        .rpt_tlast         (rpt_tlast),
        .rpt_tuser         (rpt_tuser),
        .rpt_tready        (rpt_tready),
        .frame_valid       (frame_valid),
        .frame_time        (frame_time),
        .frame_data        (frame_data),
        .link_up           (link_up),
        .link_event        (link_event),
        .link_event_code   (link_event_code),
        .link_event_cause  (link_event_cause),
        .link_event_lanes  (link_event_lanes),
        .link_status       (link_status),
        .lane_errors       (lane_errors),
        .lane_errors_clear (lane_errors_clear),
        .cfg_time_base     (cfg_time_base),
        .cfg_link_timeout  (cfg_link_timeout),
        .est_job_valid     (est_job_valid),
        .est_job_ready     (est_job_ready),
        .est_job_buffer    (est_job_buffer),
        .est_rd_req        (est_rd_req),
        .est_rd_buffer     (est_rd_buffer),
        .est_rd_row        (est_rd_row),
        .est_rd_grant      (est_rd_grant),
        .est_rd_data       (est_rd_data),
        .est_done_valid    (est_done_valid),
        .est_done_buffer   (est_done_buffer),
        .est_done_freq     (est_done_freq),
        .eq_job_valid      (eq_job_valid),
        .eq_job_ready      (eq_job_ready),
        .eq_job_buffer     (eq_job_buffer),
        .eq_job_carrier    (eq_job_carrier),
        .eq_job_terminal   (eq_job_terminal),
        .eq_job_mod        (eq_job_mod),
        .eq_job_length     (eq_job_length),
        .eq_job_tag        (eq_job_tag),
        .eq_job_time       (eq_job_time),
        .eq_job_freq       (eq_job_freq),
        .eq_rd_en          (eq_rd_en),
        .eq_rd_buffer      (eq_rd_buffer),
        .eq_rd_row         (eq_rd_row),
        .eq_rd_data        (eq_rd_data),
        .eq_done_valid     (eq_done_valid),
        .eq_done_buffer    (eq_done_buffer),
        .cfg_mu_shift      (cfg_mu_shift),
        .cfg_kp_shift      (cfg_kp_shift),
        .cfg_ki_shift      (cfg_ki_shift),
        .cfg_default_taps  (cfg_default_taps)
    );

    // FREQUENCY ESTIMATOR
    freq_estimator estimator (
        .clk            (core_clk),
        .rst_n          (core_sync_rst_n),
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

    // EQUALIZER
    equalizer #(
        .FFE_TAPS(FFE_TAPS)
    ) eq (
        .clk             (core_clk),
        .rst_n           (core_sync_rst_n),
        .scan_en         (scan_en),
        .eq_job_valid    (eq_job_valid),
        .eq_job_buffer   (eq_job_buffer),
        .eq_job_carrier  (eq_job_carrier),
        .eq_job_terminal (eq_job_terminal),
        .eq_job_mod      (eq_job_mod),
        .eq_job_length   (eq_job_length),
        .eq_job_tag      (eq_job_tag),
        .eq_job_time     (eq_job_time),
        .eq_job_freq     (eq_job_freq),
        .eq_job_ready    (eq_job_ready),
        .eq_rd_en        (eq_rd_en),
        .eq_rd_buffer    (eq_rd_buffer),
        .eq_rd_row       (eq_rd_row),
        .eq_rd_data      (eq_rd_data),
        .eq_done_valid   (eq_done_valid),
        .eq_done_buffer  (eq_done_buffer),
        .cfg_mu_shift    (cfg_mu_shift),
        .cfg_kp_shift    (cfg_kp_shift),
        .cfg_ki_shift    (cfg_ki_shift),
        .cfg_default_taps(cfg_default_taps),
        .soft_tdata      (soft_tdata),
        .soft_tvalid     (eq_soft_tvalid),
        .soft_tlast      (soft_tlast),
        .soft_tuser      (soft_tuser),
        .soft_tready     (soft_tready)
    );

    // PORT GATING DURING RESET
    // The ready and valid outputs are ANDed with the asynchronously asserted
    // core reset so that no handshake completes at an edge that reset covers.
    assign plan_tready = writer_plan_tready & core_sync_rst_n;
    assign rpt_tvalid  = writer_rpt_tvalid & core_sync_rst_n;
    assign soft_tvalid = eq_soft_tvalid & core_sync_rst_n;

    // SCAN
    // Chains are stitched after synthesis; until then the outputs are tied low.
    assign scan_out = 16'd0;

endmodule
