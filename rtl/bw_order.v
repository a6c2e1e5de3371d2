// Order of the burst buffers for estimator and equalizer jobs.
module bw_order (
    input  wire         clk,
    input  wire         rst_n,

    // BUFFERS
    input  wire [7:0]   allocate,
    input  wire [15:0]  carrier,            // buffer b at [2b+1:2b]
    input  wire [255:0] start_time,         // buffer b at [32b+31:32b]
    input  wire [79:0]  length,             // buffer b at [10b+9:10b]
    input  wire [7:0]   complete,           // pulse: the burst's last row is written

    // JOBS
    input  wire [7:0]   estimate_candidate,
    input  wire [7:0]   equalize_candidate,
    output wire [7:0]   estimate_pick,
    output wire [7:0]   equalize_pick
);

    // END-TIME ORDER
    // Each newly allocated buffer reads its own end time and then compares it
    // with every buffer's, one per cycle, long before its preamble is
    // complete. Buffers that are allocated later redo the pair with it.
    wire [63:0] ends_before;                // [a][b]: burst a ends before burst b, one flop a pair
    reg [7:0]  needs_order;
    reg        scanning;
    reg        own_step;
    reg [7:0]  selected;
    reg [7:0]  subject;
    reg        compare_valid;
    reg [7:0]  compare_index;
    reg        compare_first;

    wire [7:0] needed_first = needs_order & (~needs_order + 8'd1);
    wire scan_begin;

    always @(posedge clk) begin
        if (!rst_n) begin
            needs_order <= 8'd0;
            scanning <= 1'b0;
        end else begin
            needs_order <= allocate | (needs_order & ~({8{scan_begin}} & needed_first));
            if (scan_begin)
                scanning <= 1'b1;
            else if (selected[7] & ~own_step)
                scanning <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (scan_begin) begin
            subject <= needed_first;
            selected <= needed_first;
            own_step <= 1'b1;
        end else begin
            selected <= own_step ? 8'd1 : {selected[6:0], 1'b0};
            own_step <= 1'b0;
        end
    end

    // select
    // A tie of end times goes by carrier, then by buffer, so the key is {carrier, buffer}.
    reg        read_valid;
    reg        read_own;
    reg [7:0]  read_index;
    reg [4:0]  read_key;
    reg [31:0] read_start;
    reg [9:0]  read_length;

    wire [43:0] choice;
    wire [351:0] timing;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : timing_word
            assign timing[44*b +: 44] = {carrier[2*b +: 2], length[10*b +: 10], start_time[32*b +: 32]};
        end
    endgenerate

    bw_select #(
        .WIDTH(44),
        .COUNT(8)
    ) timing_select (
        .select(selected),
        .data  (timing),
        .out   (choice)
    );

    wire [2:0] number_choice = {|selected[7:4],
                                selected[7] | selected[6] | selected[3] | selected[2],
                                selected[7] | selected[5] | selected[3] | selected[1]};

    always @(posedge clk) begin
        read_own <= own_step;
        read_index <= selected;
        read_key <= {choice[43:42], number_choice};
        read_start <= choice[31:0];
        read_length <= choice[41:32];
    end

    // end time: start plus two samples a symbol
    reg        sum_valid;
    reg        sum_own;
    reg [7:0]  sum_index;
    reg [4:0]  sum_key;
    reg [31:0] sum_end;
    reg [31:0] subject_end;
    reg [4:0]  subject_key;

    always @(posedge clk) begin
        sum_own <= read_own;
        sum_index <= read_index;
        sum_key <= read_key;
        sum_end <= read_start + {21'd0, read_length, 1'b0};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            read_valid <= scanning;
            sum_valid <= read_valid;
        end
    end

    assign scan_begin = ~scanning & ~read_valid & ~sum_valid & ~compare_valid & (|needs_order);

    // compare
    wire [31:0] end_difference = subject_end - sum_end;
    wire same_end = subject_end == sum_end;
    wire subject_first = end_difference[31] | (same_end & (subject_key < sum_key));

    always @(posedge clk) begin
        if (sum_valid & sum_own) begin
            subject_end <= sum_end;
            subject_key <= sum_key;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            compare_valid <= 1'b0;
        else
            compare_valid <= sum_valid & ~sum_own;
        compare_index <= sum_index;
        compare_first <= subject_first;
    end

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : end_pair
            if (p / 8 == p % 8) begin : same
                assign ends_before[p] = 1'b0;
            end else if (p / 8 > p % 8) begin : mirror
                assign ends_before[p] = ~ends_before[8*(p%8) + p/8];
            end else begin : pair
                reg earlier;

                always @(posedge clk) begin
                    if (compare_valid & subject[p/8] & compare_index[p%8])
                        earlier <= compare_first;
                    else if (compare_valid & compare_index[p/8] & subject[p%8])
                        earlier <= ~compare_first;
                end

                assign ends_before[p] = earlier;
            end
        end
    endgenerate

    // a buffer is ordered once no scan for it is pending or running
    wire [7:0] ordered = ~needs_order & ~({8{scanning | read_valid | sum_valid | compare_valid}} & subject);

    // FINISH ORDER
    // [a][b]: burst a finished filling before burst b
    wire [63:0] finished_before;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : finish_row
            for (b = 0; b < 8; b = b + 1) begin : finish_column
                if (a == b) begin : same
                    assign finished_before[8*a + b] = 1'b0;
                end else if (a > b) begin : mirror
                    assign finished_before[8*a + b] = ~finished_before[8*b + a];
                end else begin : pair
                    reg earlier;

                    // bursts that finish together go in carrier order
                    always @(posedge clk) begin
                        if (complete[a])
                            earlier <= complete[b] & (carrier[2*a +: 2] <= carrier[2*b +: 2]);
                        else if (complete[b])
                            earlier <= 1'b1;
                    end

                    assign finished_before[8*a + b] = earlier;
                end
            end
        end
    endgenerate

    // PICKS
    wire [7:0] estimate_ready = estimate_candidate & ordered;

    generate
        for (b = 0; b < 8; b = b + 1) begin : pick
            wire [7:0] earlier_end;
            wire [7:0] earlier_finish;

            for (a = 0; a < 8; a = a + 1) begin : other
                assign earlier_end[a] = ends_before[8*a + b];
                assign earlier_finish[a] = finished_before[8*a + b];
            end

            assign estimate_pick[b] = estimate_ready[b] & ~|(estimate_ready & earlier_end);
            assign equalize_pick[b] = equalize_candidate[b] & ~|(equalize_candidate & earlier_finish);
        end
    endgenerate

endmodule
