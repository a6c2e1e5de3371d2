// Descriptor queue of one carrier with the start-time compare of its head.
module bw_queue (
    input  wire        clk,
    input  wire        rst_n,

    // PLAN SIDE
    input  wire        push,
    input  wire [59:0] push_descriptor,
    output wire        full,
    output wire        occupied,            // a descriptor waits at the head
    output wire        unsettled,           // its start compare is not known yet

    // TIME AND FRAMES
    input  wire [31:0] time_next,           // time of the next frame to be written
    input  wire        frame,               // a frame is in the write stage
    input  wire        link_up,
    input  wire        buffer_free,         // a buffer is left for this head
    input  wire        drop_allowed,

    // HEAD
    output wire        due,                 // the head starts on this frame if a buffer is left
    output wire        drop,
    output wire [59:0] head_descriptor,

    // OLDEST DROPPED DESCRIPTOR
    input  wire        report_release,
    output wire        report_ready,
    output wire [59:0] report_descriptor,
    output wire [2:0]  report_status
);

    localparam [2:0] LATE      = 3'd1;
    localparam [2:0] LINK_DOWN = 3'd3;
    localparam [2:0] OVERRUN   = 3'd4;

    reg [2:0]  head;
    reg [2:0]  tail;
    reg [2:0]  front;                       // oldest entry still held
    reg [3:0]  head_slot;                   // one-hot copies of head, tail and front
    reg [3:0]  tail_slot;
    reg [3:0]  front_slot;

    reg        held_all;                    // four entries held

    wire waiting = head != tail;

    assign full = held_all;
    assign occupied = waiting;

    // HEAD COMPARE
    // The flags are registered, so they hold for the head and the time of the
    // previous cycle. They are trusted only when neither changed since.
    wire [31:0] head_start = head_descriptor[31:0];
    wire [31:0] difference = head_start - time_next;

    reg early;
    reg equal;
    reg flags_valid;
    reg missed;                             // start time met with no buffer and no report room

    assign unsettled = waiting & ~flags_valid;

    wire link_drop = waiting & ~link_up;
    wire late = waiting & flags_valid & early & link_up;
    assign due = waiting & flags_valid & equal & frame & link_up;

    wire start = due & buffer_free;
    wire overrun = due & ~buffer_free;

    assign drop = drop_allowed & (link_drop | late | overrun);

    wire pop = start | drop;

    wire [2:0] drop_status = link_drop ? LINK_DOWN :
                             (overrun | missed) ? OVERRUN : LATE;

    always @(posedge clk) begin
        early <= difference[31];
        equal <= head_start == time_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flags_valid <= 1'b0;
            missed <= 1'b0;
        end else begin
            flags_valid <= waiting & ~pop & ~frame;
            if (pop)
                missed <= 1'b0;
            else if (overrun)
                missed <= 1'b1;
        end
    end

    // ENTRIES
    wire [239:0] entries;
    wire [11:0]  statuses;
    wire [3:0]   dropped;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : slot
            reg [59:0] descriptor;
            reg [2:0]  code;
            reg        cut;

            // the free slot at the tail follows the plan beat, and push moves the tail past it
            always @(posedge clk) begin
                if (tail_slot[n] & ~full)
                    descriptor <= push_descriptor;
                if (pop & head_slot[n]) begin
                    cut <= drop;
                    code <= drop_status;
                end
            end

            assign entries[60*n +: 60] = descriptor;
            assign statuses[3*n +: 3] = code;
            assign dropped[n] = cut;
        end
    endgenerate

    bw_select #(
        .WIDTH(60),
        .COUNT(4)
    ) head_select (
        .select(head_slot),
        .data  (entries),
        .out   (head_descriptor)
    );

    bw_select #(
        .WIDTH(63),
        .COUNT(4)
    ) front_select (
        .select(front_slot),
        .data  ({statuses[11:9], entries[239:180], statuses[8:6], entries[179:120],
                 statuses[5:3], entries[119:60], statuses[2:0], entries[59:0]}),
        .out   ({report_status, report_descriptor})
    );

    // POINTERS
    // Started entries leave from the front at once. Dropped ones stay until
    // their report has been read out.
    wire front_dropped = |(front_slot & dropped);
    wire purge = (front != head) & ~front_dropped;
    wire advance = purge | report_release;
    wire [2:0] tail_next = tail + {2'd0, push};
    wire [2:0] front_next = front + {2'd0, advance};
    wire [2:0] held_next = tail_next - front_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            front <= 3'd0;
            held_all <= 1'b0;
            head_slot <= 4'b0001;
            tail_slot <= 4'b0001;
            front_slot <= 4'b0001;
        end else begin
            tail <= tail_next;
            front <= front_next;
            held_all <= held_next == 3'd4;
            if (push)
                tail_slot <= {tail_slot[2:0], tail_slot[3]};
            if (pop) begin
                head <= head + 3'd1;
                head_slot <= {head_slot[2:0], head_slot[3]};
            end
            if (advance)
                front_slot <= {front_slot[2:0], front_slot[3]};
        end
    end

    assign report_ready = (front != head) & front_dropped;

endmodule
