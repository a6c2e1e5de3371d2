// Report stream: arrival order of report sources and beat formatting.
module bw_report (
    input  wire         clk,
    input  wire         rst_n,

    // NEW REPORTS
    input  wire         link_event,
    input  wire [17:0]  link_fields,        // {event, lanes, cause}
    input  wire [3:0]   drop_token,
    input  wire [7:0]   buffer_token,
    input  wire [7:0]   buffer_start,       // pulse: the buffer is allocated
    input  wire [15:0]  start_carrier,      // carrier taking the buffer, with buffer_start
    input  wire [15:0]  buffer_carrier,     // buffer b at [2b+1:2b]
    input  wire         plan_token,
    output wire         room,               // waitable sources may add a report

    // SOURCES
    input  wire [3:0]   drop_ready,
    input  wire [239:0] drop_descriptor,    // carrier c at [60c+59:60c]
    input  wire [11:0]  drop_status,        // carrier c at [3c+2:3c]
    input  wire [7:0]   buffer_aborted,
    input  wire [479:0] buffer_descriptor,  // buffer b at [60b+59:60b]
    input  wire [127:0] buffer_frequency,   // buffer b at [16b+15:16b]
    input  wire         plan_error,
    input  wire [3:0]   plan_code,
    input  wire [5:0]   plan_address,
    input  wire [31:0]  plan_value,
    output wire [3:0]   drop_release,
    output wire [7:0]   buffer_release,
    output wire         plan_release,

    // REPORT PORT
    output reg  [31:0]  rpt_tdata,
    output wire         rpt_tvalid,
    output reg          rpt_tlast,
    output reg          rpt_tuser,
    input  wire         rpt_tready
);

    // LINK EVENTS
    // Four entries hold a link-down, restart, link-up sequence and one repeated
    // restart request while the report port is stalled.
    reg [17:0] link_queue [0:3];
    reg [1:0]  link_write;
    reg [1:0]  link_read;
    reg [2:0]  link_count;

    wire link_accept = link_event & (link_count != 3'd4);

    // ARRIVAL GROUPS
    // One entry for every cycle in which reports arose, with one bit per
    // source: link, drop 0 to 3, buffer 0 to 7, plan. Sources that cannot
    // wait (link events, buffers) have at most 12 reports outstanding, so
    // waitable sources add an entry only while at most 3 are in use.
    // The oldest entry is held in its own register, the others in a ring.
    reg [13:0] head;
    reg [13:0] group [0:15];
    reg [3:0]  group_write;
    reg [3:0]  group_read;
    reg [4:0]  group_count;                 // entries including the head

    wire [13:0] arrival = {plan_token, buffer_token, drop_token, link_accept};
    wire arrived = |arrival;

    assign room = group_count <= 5'd3;

    // ABORT ORDER
    // Aborts of one cycle go by carrier, and a carrier's own by start. The
    // order of each pair of buffers is kept in a flop, set when either is
    // allocated, so the pick below sees registers only.
    wire [63:0] report_before;              // [a][b]: buffer a's abort leaves before buffer b's
    wire [7:0]  abort_waiting = head[12:5] & buffer_aborted;
    wire [7:0]  abort_first;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 8; a = a + 1) begin : order_row
            for (b = 0; b < 8; b = b + 1) begin : order_column
                if (a == b) begin : same
                    assign report_before[8*a + b] = 1'b0;
                end else if (a > b) begin : mirror
                    assign report_before[8*a + b] = ~report_before[8*b + a];
                end else begin : pair
                    wire [1:0] carrier_a = buffer_start[a] ? start_carrier[2*a +: 2] : buffer_carrier[2*a +: 2];
                    wire [1:0] carrier_b = buffer_start[b] ? start_carrier[2*b +: 2] : buffer_carrier[2*b +: 2];
                    reg earlier;

                    // on a carrier tie the buffer allocated now is the newer one
                    always @(posedge clk) begin
                        if (buffer_start[a] | buffer_start[b])
                            earlier <= (carrier_a < carrier_b) | ((carrier_a == carrier_b) & buffer_start[b]);
                    end

                    assign report_before[8*a + b] = earlier;
                end
            end
        end

        for (b = 0; b < 8; b = b + 1) begin : abort_pick
            wire [7:0] ahead;

            for (a = 0; a < 8; a = a + 1) begin : other
                assign ahead[a] = report_before[8*a + b];
            end

            assign abort_first[b] = abort_waiting[b] & ~|(abort_waiting & ahead);
        end
    endgenerate

    // NEXT SOURCE
    // Same-cycle order: link, drops by carrier, aborts, demodulated bursts, plan.
    wire [21:0] ranked = {head[13],
                          head[12:5] & ~buffer_aborted,
                          abort_first,
                          head[4:1],
                          head[0]};
    wire [21:0] earlier_ranked;
    wire [21:0] first = ranked & ~earlier_ranked;

    genvar n;
    generate
        for (n = 0; n < 22; n = n + 1) begin : rank
            if (n == 0) begin : lowest
                assign earlier_ranked[n] = 1'b0;
            end else begin : higher
                assign earlier_ranked[n] = |ranked[n-1:0];
            end
        end
    endgenerate

    wire [3:0] drop_first = first[4:1];
    wire [7:0] buffer_first = first[12:5] | first[20:13];
    wire [13:0] picked = {first[21], buffer_first, drop_first, first[0]};

    reg [13:0] source;                      // one-hot: link, drop 0 to 3, buffer 0 to 7, plan
    reg [1:0]  serve_beat;
    reg        serving;

    // BEATS
    // Burst fields of the twelve burst sources: {carrier, status, frequency, descriptor}.
    wire [971:0] burst_words;
    wire [80:0]  burst;

    generate
        for (n = 0; n < 4; n = n + 1) begin : drop_word
            localparam [1:0] CARRIER = n;

            assign burst_words[81*n +: 81] = {CARRIER, drop_status[3*n +: 3], 16'd0, drop_descriptor[60*n +: 60]};
        end
        for (n = 0; n < 8; n = n + 1) begin : buffer_word
            wire cut = buffer_aborted[n];

            assign burst_words[81*(n+4) +: 81] = {buffer_carrier[2*n +: 2], cut ? 3'd2 : 3'd0,
                                                  cut ? 16'd0 : buffer_frequency[16*n +: 16],
                                                  buffer_descriptor[60*n +: 60]};
        end
    endgenerate

    bw_select #(
        .WIDTH(81),
        .COUNT(12)
    ) burst_select (
        .select(source[12:1]),
        .data  (burst_words),
        .out   (burst)
    );

    wire [59:0] burst_descriptor = burst[59:0];
    wire [17:0] link_head = link_queue[link_read];

    reg [31:0] beat;
    reg        beat_last;

    always @(*) begin
        if (source[0]) begin
            beat = {4'd2, link_head[17:6], 2'd0, link_head[5:0], 8'd0};
            beat_last = 1'b1;
        end else if (source[13]) begin
            if (plan_error)
                beat = {4'd15, plan_code, 18'd0, plan_address};
            else if (serve_beat == 2'd0)
                beat = {4'd3, 22'd0, plan_address};
            else
                beat = plan_value;
            beat_last = plan_error | (serve_beat == 2'd1);
        end else begin
            case (serve_beat)
                2'd0: beat = {4'd1, burst[80:79], burst_descriptor[59], burst_descriptor[58:53],
                              burst_descriptor[42:32], 5'd0, burst[78:76]};
                2'd1: beat = burst_descriptor[31:0];
                default: beat = {burst[75:60], 6'd0, burst_descriptor[52:43]};
            endcase
            beat_last = serve_beat == 2'd2;
        end
    end

    // SERIALIZER
    // Beats go out through the port register and a skid register behind it,
    // so rpt_tready only steers those two. The valid is also cleared by the
    // reset itself, which the core reset synchronizer asserts at once.
    reg        port_valid;
    reg        skid_valid;
    reg [33:0] skid_beat;                   // {last, first, data}

    wire load = ~skid_valid;
    wire finish = load & serving & beat_last;
    wire [33:0] next_beat = {beat_last, serve_beat == 2'd0, beat};
    wire push = load & serving;
    wire port_free = ~port_valid | rpt_tready;

    assign rpt_tvalid = port_valid & rst_n;

    // the next source is picked in the cycle after the last beat of a report
    wire pick_ready = ~|drop_first | |(drop_first & drop_ready);
    wire pick = (group_count != 5'd0) & ~serving & pick_ready;

    wire [13:0] head_left = head & ~picked;
    wire group_done = pick & ~|head_left;

    // the head is refilled from the ring, or from this cycle's arrivals when the ring is empty
    wire head_empty = (group_count == 5'd0) | group_done;
    wire ring_empty = group_count <= 5'd1;
    wire ring_read = head_empty & ~ring_empty;
    wire ring_write = arrived & ~(head_empty & ring_empty);

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            serving <= 1'b0;
        end else begin
            if (port_free) begin
                port_valid <= skid_valid | push;
                skid_valid <= 1'b0;
            end else if (push) begin
                skid_valid <= 1'b1;
            end
            if (pick)
                serving <= 1'b1;
            if (finish)
                serving <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rpt_tlast <= 1'b0;
            rpt_tuser <= 1'b0;
        end else if (port_free & (skid_valid | push)) begin
            {rpt_tlast, rpt_tuser} <= skid_valid ? skid_beat[33:32] : next_beat[33:32];
        end
    end

    always @(posedge clk) begin
        if (port_free & (skid_valid | push))
            rpt_tdata <= skid_valid ? skid_beat[31:0] : next_beat[31:0];
        if (push)
            skid_beat <= next_beat;
        if (pick) begin
            source <= picked;
            serve_beat <= 2'd0;
        end else if (push) begin
            serve_beat <= serve_beat + 2'd1;
        end
    end

    wire link_finish = finish & source[0];

    assign drop_release = {4{finish}} & source[4:1];
    assign buffer_release = {8{finish}} & source[12:5];
    assign plan_release = finish & source[13];

    // QUEUES
    always @(posedge clk) begin
        if (!rst_n) begin
            group_write <= 4'd0;
            group_read <= 4'd0;
            group_count <= 5'd0;
            link_write <= 2'd0;
            link_read <= 2'd0;
            link_count <= 3'd0;
        end else begin
            if (ring_write)
                group_write <= group_write + 4'd1;
            if (ring_read)
                group_read <= group_read + 4'd1;
            group_count <= group_count + {4'd0, arrived} - {4'd0, group_done};

            if (link_accept)
                link_write <= link_write + 2'd1;
            if (link_finish)
                link_read <= link_read + 2'd1;
            link_count <= link_count + {2'd0, link_accept} - {2'd0, link_finish};
        end
    end

    always @(posedge clk) begin
        if (head_empty)
            head <= ring_empty ? arrival : group[group_read];
        else if (pick)
            head <= head_left;
        if (ring_write)
            group[group_write] <= arrival;
        if (link_accept)
            link_queue[link_write] <= link_fields;
    end

endmodule
