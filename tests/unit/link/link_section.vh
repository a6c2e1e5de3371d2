    // LANE RECEIVERS, ELASTIC BUFFERS AND DESKEW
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
