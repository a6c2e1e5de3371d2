// Carrier frequency estimator: preamble autocorrelation, windowed 128-point FFT and peak interpolation.
module freq_estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         est_job_valid,
    input  wire [2:0]   est_job_buffer,
    output wire         est_job_ready,
    output reg          est_rd_req,
    output wire [2:0]   est_rd_buffer,
    output reg  [4:0]   est_rd_row,
    input  wire         est_rd_grant,
    input  wire [127:0] est_rd_data,
    output reg          est_done_valid,
    output wire [2:0]   est_done_buffer,
    output reg  [15:0]  est_done_freq
);

    localparam IDLE   = 4'd0;
    localparam READ   = 4'd1;
    localparam SCALE  = 4'd2;
    localparam MAC    = 4'd3;
    localparam DRAIN  = 4'd4;
    localparam FFT    = 4'd5;
    localparam PEAK   = 4'd6;
    localparam DIVIDE = 4'd7;
    localparam FINAL  = 4'd8;

    // JOB HANDSHAKE, UNGATED
    reg        busy;
    reg [2:0]  job_buffer;
    reg [3:0]  phase;
    wire       finish = phase == FINAL;
    wire       accept = est_job_valid & ~busy;
    wire [15:0] frequency;

    assign est_job_ready = ~busy;
    assign est_rd_buffer = job_buffer;
    assign est_done_buffer = job_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            job_buffer <= 3'd0;
            est_done_valid <= 1'b0;
            est_done_freq <= 16'd0;
        end else begin
            busy <= accept | (busy & ~finish);
            est_done_valid <= finish;
            if (accept)
                job_buffer <= est_job_buffer;
            if (finish)
                est_done_freq <= frequency;
        end
    end

    // CLOCK GATE
    // The gate is also open during reset, so that the synchronous resets below take effect.
    wire gclk;

    clock_gate gate (
        .clk      (clk),
        .enable   (busy | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(gclk)
    );

    // MEMORIES
    reg         a_enable;
    reg         a_write;
    reg  [5:0]  a_address;
    reg  [63:0] a_data;
    wire [63:0] a_read;
    reg         b_enable;
    reg         b_write;
    reg  [5:0]  b_address;
    reg  [63:0] b_data;
    wire [63:0] b_read;
    reg         lag_read_enable;
    reg  [5:0]  lag_read_address;
    wire        store_write;
    wire [5:0]  store_address;
    wire [63:0] store_data;
    wire        store_done;
    wire [63:0] lag_read;

    ram_128x64 buffer_a (
        .clk       (gclk),
        .enable    (a_enable),
        .write     (a_write),
        .address   ({1'b0, a_address}),
        .write_data(a_data),
        .read_data (a_read)
    );

    ram_128x64 buffer_b (
        .clk       (gclk),
        .enable    (b_enable),
        .write     (b_write),
        .address   ({1'b0, b_address}),
        .write_data(b_data),
        .read_data (b_read)
    );

    ram_128x64 lag_store (
        .clk       (gclk),
        .enable    (store_write | lag_read_enable),
        .write     (store_write),
        .address   ({1'b0, store_write ? store_address : lag_read_address}),
        .write_data(store_data),
        .read_data (lag_read)
    );

    // PHASE COUNTERS
    reg        scale_step;
    reg [3:0]  sweep;
    reg [5:0]  step;
    reg [2:0]  pass;
    reg [6:0]  fft_count;
    reg [2:0]  peak_step;
    wire       divide_done;
    wire [5:0] last_step = 6'd32 - {2'd0, sweep};
    wire       fft_issue = phase == FFT && !fft_count[6];
    wire       row_done;

    always @(posedge gclk) begin
        if (!rst_n) begin
            phase <= IDLE;
            scale_step <= 1'b0;
            sweep <= 4'd0;
            step <= 6'd0;
            pass <= 3'd0;
            fft_count <= 7'd0;
            peak_step <= 3'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (busy)
                        phase <= READ;
                end
                READ: begin
                    scale_step <= 1'b0;
                    if (row_done)
                        phase <= SCALE;
                end
                SCALE: begin
                    scale_step <= 1'b1;
                    sweep <= 4'd0;
                    step <= 6'd0;
                    if (scale_step)
                        phase <= MAC;
                end
                MAC: begin
                    if (step == last_step) begin
                        step <= 6'd1;
                        sweep <= sweep + 4'd1;
                        if (sweep == 4'd11)
                            phase <= DRAIN;
                    end else begin
                        step <= step + 6'd1;
                    end
                end
                DRAIN: begin
                    pass <= 3'd0;
                    fft_count <= 7'd0;
                    if (store_done)
                        phase <= FFT;
                end
                FFT: begin
                    peak_step <= 3'd0;
                    if (fft_count == 7'd69) begin
                        fft_count <= 7'd0;
                        pass <= pass + 3'd1;
                        if (pass == 3'd6)
                            phase <= PEAK;
                    end else begin
                        fft_count <= fft_count + 7'd1;
                    end
                end
                PEAK: begin
                    peak_step <= peak_step + 3'd1;
                    if (peak_step == 3'd6)
                        phase <= DIVIDE;
                end
                DIVIDE: begin
                    if (divide_done)
                        phase <= FINAL;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // PREAMBLE READ
    // A refused request stays on the port unchanged; rows return two cycles after their grant.
    reg        response_1;
    reg [4:0]  response_1_row;
    reg        response_2;
    reg [4:0]  response_2_row;
    reg        written;
    reg [14:0] mask;

    assign row_done = response_2 && response_2_row == 5'd31;

    always @(posedge gclk) begin
        if (!rst_n) begin
            est_rd_req <= 1'b0;
            est_rd_row <= 5'd0;
            response_1 <= 1'b0;
            response_2 <= 1'b0;
            written <= 1'b0;
        end else begin
            if (phase == IDLE && busy) begin
                est_rd_req <= 1'b1;
                est_rd_row <= 5'd0;
            end else if (est_rd_req && est_rd_grant) begin
                est_rd_row <= est_rd_row + 5'd1;
                if (est_rd_row == 5'd31)
                    est_rd_req <= 1'b0;
            end
            response_1 <= est_rd_req & est_rd_grant;
            response_2 <= response_1;
            written <= response_2;
        end
    end

    always @(posedge gclk) begin
        response_1_row <= est_rd_row;
        response_2_row <= response_1_row;
    end

    // PREAMBLE STRIP
    // z(k) = r(2k) times the conjugate of the symbol's quadrant, so only a swap and negations.
    wire first_i_negative;
    wire first_q_negative;
    wire second_i_negative;
    wire second_q_negative;

    preamble_rom first_symbol (
        .index     ({response_2_row, 1'b0}),
        .i_negative(first_i_negative),
        .q_negative(first_q_negative)
    );

    preamble_rom second_symbol (
        .index     ({response_2_row, 1'b1}),
        .i_negative(second_i_negative),
        .q_negative(second_q_negative)
    );

    wire        first_swap = first_i_negative ^ first_q_negative;
    wire        second_swap = second_i_negative ^ second_q_negative;
    wire [15:0] first_re = first_swap ? est_rd_data[15:0] : est_rd_data[31:16];
    wire [15:0] first_im = first_swap ? est_rd_data[31:16] : est_rd_data[15:0];
    wire [15:0] second_re = second_swap ? est_rd_data[79:64] : est_rd_data[95:80];
    wire [15:0] second_im = second_swap ? est_rd_data[95:80] : est_rd_data[79:64];

    // Negation saturates, so -32768 becomes 32767.
    wire [15:0] first_re_negated = (first_re == 16'h8000) ? 16'h7fff : 16'd0 - first_re;
    wire [15:0] first_im_negated = (first_im == 16'h8000) ? 16'h7fff : 16'd0 - first_im;
    wire [15:0] second_re_negated = (second_re == 16'h8000) ? 16'h7fff : 16'd0 - second_re;
    wire [15:0] second_im_negated = (second_im == 16'h8000) ? 16'h7fff : 16'd0 - second_im;

    wire [63:0] z_word = {second_q_negative ? second_re_negated : second_re,
                          second_i_negative ? second_im_negated : second_im,
                          first_q_negative ? first_re_negated : first_re,
                          first_i_negative ? first_im_negated : first_im};

    // BLOCK SCALE
    // One's complement magnitudes are ORed, so the shift keeps every c >> shift inside -16..15.
    reg [3:0]  scale;
    reg [3:0]  lead;

    always @(posedge gclk) begin
        if (phase == IDLE)
            mask <= 15'd0;
        else if (written)
            mask <= mask
                    | (a_data[14:0] ^ {15{a_data[15]}})
                    | (a_data[30:16] ^ {15{a_data[31]}})
                    | (a_data[46:32] ^ {15{a_data[47]}})
                    | (a_data[62:48] ^ {15{a_data[63]}});
    end

    always @(*) begin
        if (mask[14])
            lead = 4'd11;
        else if (mask[13])
            lead = 4'd10;
        else if (mask[12])
            lead = 4'd9;
        else if (mask[11])
            lead = 4'd8;
        else if (mask[10])
            lead = 4'd7;
        else if (mask[9])
            lead = 4'd6;
        else if (mask[8])
            lead = 4'd5;
        else if (mask[7])
            lead = 4'd4;
        else if (mask[6])
            lead = 4'd3;
        else if (mask[5])
            lead = 4'd2;
        else if (mask[4])
            lead = 4'd1;
        else
            lead = 4'd0;
    end

    always @(posedge gclk) begin
        if (phase == SCALE)
            scale <= lead;
    end

    // CORRELATOR
    // Sweep d reads X word a and Y word a+d+1 together; the Y word before it is held in the
    // correlator. The last step of a sweep reads Y word d+1 to prime the next sweep.
    reg        mac_read_1;
    reg        mac_valid_1;
    reg        mac_first_1;
    reg        mac_last_1;
    reg [3:0]  mac_sweep_1;
    reg        mac_read_2;
    reg        mac_valid_2;
    reg        mac_first_2;
    reg        mac_last_2;
    reg [3:0]  mac_sweep_2;
    wire       lag_valid;
    wire [3:0] lag_sweep;
    wire [17:0] even_re;
    wire [17:0] even_im;
    wire [17:0] odd_re;
    wire [17:0] odd_im;

    always @(posedge gclk) begin
        if (!rst_n) begin
            mac_read_1 <= 1'b0;
            mac_valid_1 <= 1'b0;
            mac_read_2 <= 1'b0;
            mac_valid_2 <= 1'b0;
        end else begin
            mac_read_1 <= phase == MAC;
            mac_valid_1 <= phase == MAC && step != 6'd0;
            mac_read_2 <= mac_read_1;
            mac_valid_2 <= mac_valid_1;
        end
    end

    always @(posedge gclk) begin
        mac_first_1 <= step == 6'd1;
        mac_last_1 <= step == last_step;
        mac_sweep_1 <= sweep;
        mac_first_2 <= mac_first_1;
        mac_last_2 <= mac_last_1;
        mac_sweep_2 <= mac_sweep_1;
    end

    fe_correlator correlator (
        .clk       (gclk),
        .scale     (scale),
        .read_valid(mac_read_2),
        .step_valid(mac_valid_2),
        .step_first(mac_first_2),
        .step_last (mac_last_2),
        .step_sweep(mac_sweep_2),
        .x_word    (a_read),
        .y_word    (b_read),
        .lag_valid (lag_valid),
        .lag_sweep (lag_sweep),
        .even_re   (even_re),
        .even_im   (even_im),
        .odd_re    (odd_re),
        .odd_im    (odd_im)
    );

    fe_lag_scaler lag_scaler (
        .clk          (gclk),
        .rst_n        (rst_n),
        .lag_valid    (lag_valid),
        .lag_sweep    (lag_sweep),
        .even_re      (even_re),
        .even_im      (even_im),
        .odd_re       (odd_re),
        .odd_im       (odd_im),
        .store_write  (store_write),
        .store_address(store_address),
        .store_data   (store_data),
        .store_done   (store_done)
    );

    // FFT ISSUE
    // Butterflies run in the order 0, 32, 1, 33 and so on, so each pair completes two output words.
    // Pass 0 reads zeros for words 24 to 40, which hold no lag.
    wire [5:0] butterfly = {fft_count[0], fft_count[5:1]};
    wire [5:0] exponent = butterfly & (6'h3f << pass);
    wire       empty_word = butterfly >= 6'd24 && butterfly <= 6'd40;
    reg        fft_valid_1;
    reg        fft_valid_2;
    reg        fft_valid_3;
    reg        fft_valid_4;
    reg        fft_valid_5;
    reg [5:0]  fft_exponent_1;
    reg [5:0]  fft_butterfly_1;
    reg [5:0]  fft_butterfly_2;
    reg [5:0]  fft_butterfly_3;
    reg [5:0]  fft_butterfly_4;
    reg [5:0]  fft_butterfly_5;
    reg        fft_empty_1;
    reg        fft_empty_2;
    reg        fft_from_lag_1;
    reg        fft_from_lag_2;
    reg        fft_from_a_1;
    reg        fft_from_a_2;

    always @(posedge gclk) begin
        if (!rst_n) begin
            fft_valid_1 <= 1'b0;
            fft_valid_2 <= 1'b0;
            fft_valid_3 <= 1'b0;
            fft_valid_4 <= 1'b0;
            fft_valid_5 <= 1'b0;
        end else begin
            fft_valid_1 <= fft_issue;
            fft_valid_2 <= fft_valid_1;
            fft_valid_3 <= fft_valid_2;
            fft_valid_4 <= fft_valid_3;
            fft_valid_5 <= fft_valid_4;
        end
    end

    always @(posedge gclk) begin
        fft_exponent_1 <= exponent;
        fft_butterfly_1 <= butterfly;
        fft_butterfly_2 <= fft_butterfly_1;
        fft_butterfly_3 <= fft_butterfly_2;
        fft_butterfly_4 <= fft_butterfly_3;
        fft_butterfly_5 <= fft_butterfly_4;
        fft_empty_1 <= pass == 3'd0 && empty_word;
        fft_empty_2 <= fft_empty_1;
        fft_from_lag_1 <= pass == 3'd0;
        fft_from_lag_2 <= fft_from_lag_1;
        fft_from_a_1 <= pass[0];
        fft_from_a_2 <= fft_from_a_1;
    end

    always @(posedge gclk) begin
        if (!rst_n)
            lag_read_enable <= 1'b0;
        else
            lag_read_enable <= fft_issue && pass == 3'd0 && !empty_word;
        lag_read_address <= butterfly;
    end

    // BUTTERFLY
    reg  [63:0] fft_word;
    wire [31:0] sum_out;
    wire [31:0] difference_out;

    always @(*) begin
        if (fft_empty_2)
            fft_word = 64'd0;
        else if (fft_from_lag_2)
            fft_word = lag_read;
        else if (fft_from_a_2)
            fft_word = a_read;
        else
            fft_word = b_read;
    end

    fe_butterfly butterfly_unit (
        .clk           (gclk),
        .scaled        (pass < 3'd4),
        .exponent      (fft_exponent_1),
        .word          (fft_word),
        .sum_out       (sum_out),
        .difference_out(difference_out)
    );

    // OUTPUT PAIRING
    // The first butterfly of a pair is held; the second completes words 2j and 2j+1.
    reg [31:0] held_sum;
    reg [31:0] held_difference;
    reg [31:0] second_difference;
    reg [4:0]  pending_pair;
    reg        pending;
    wire       pair_first = fft_valid_5 && !fft_butterfly_5[5];
    wire       pair_second = fft_valid_5 && fft_butterfly_5[5];

    always @(posedge gclk) begin
        if (!rst_n)
            pending <= 1'b0;
        else
            pending <= pair_second;
        if (pair_first) begin
            held_sum <= sum_out;
            held_difference <= difference_out;
        end
        if (pair_second) begin
            second_difference <= difference_out;
            pending_pair <= fft_butterfly_5[4:0];
        end
    end

    wire       fft_write = pair_second | pending;
    wire [5:0] fft_write_address = pending ? {pending_pair, 1'b1} : {fft_butterfly_5[4:0], 1'b0};
    wire [63:0] fft_write_data = pending ? {second_difference, held_difference} : {sum_out, held_sum};

    // PEAK SEARCH
    // Even and odd outputs of the last pass are searched apart and merged; the first maximum wins.
    reg [15:0] even_peak;
    reg [6:0]  even_position;
    reg [15:0] odd_peak;
    reg [6:1]  odd_position;           // bit 0 is always 1, so not stored
    reg [15:0] peak;
    reg [6:0]  peak_position;
    wire       last_pass = fft_valid_5 && pass == 3'd6;

    always @(posedge gclk) begin
        if (phase == DRAIN) begin
            even_peak <= 16'h8000;
            even_position <= 7'd0;
            odd_peak <= 16'h8000;
            odd_position <= 6'd0;
        end else if (last_pass) begin
            if ($signed(sum_out[31:16]) > $signed(even_peak)) begin
                even_peak <= sum_out[31:16];
                even_position <= {fft_butterfly_5, 1'b0};
            end
            if ($signed(difference_out[31:16]) > $signed(odd_peak)) begin
                odd_peak <= difference_out[31:16];
                odd_position <= fft_butterfly_5;
            end
        end
    end

    // NEIGHBOUR READ
    // Output n of the last pass is bin bitrev(n); the bins either side are read back from buffer A.
    wire [6:0]  peak_bin = {peak_position[0], peak_position[1], peak_position[2], peak_position[3],
                            peak_position[4], peak_position[5], peak_position[6]};
    wire [6:0]  below_bin = peak_bin - 7'd1;
    wire [6:0]  above_bin = peak_bin + 7'd1;
    wire [6:0]  below_position = {below_bin[0], below_bin[1], below_bin[2], below_bin[3],
                                  below_bin[4], below_bin[5], below_bin[6]};
    wire [6:0]  above_position = {above_bin[0], above_bin[1], above_bin[2], above_bin[3],
                                  above_bin[4], above_bin[5], above_bin[6]};
    reg         below_high;
    reg         above_high;
    reg  [15:0] below;
    reg  [15:0] above;
    wire [15:0] neighbour = (peak_step == 3'd3 ? below_high : above_high) ? a_read[63:48] : a_read[31:16];

    always @(posedge gclk) begin
        if (phase == PEAK && peak_step == 3'd0) begin
            if ($signed(odd_peak) > $signed(even_peak)) begin
                peak <= odd_peak;
                peak_position <= {odd_position, 1'b1};
            end else begin
                peak <= even_peak;
                peak_position <= even_position;
            end
        end
        if (phase == PEAK && peak_step == 3'd1)
            below_high <= below_position[6];
        if (phase == PEAK && peak_step == 3'd2)
            above_high <= above_position[6];
        if (phase == PEAK && peak_step == 3'd3)
            below <= neighbour;
        if (phase == PEAK && peak_step == 3'd4)
            above <= neighbour;
    end

    // BUFFER PORTS
    always @(posedge gclk) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            a_write <= 1'b0;
            b_enable <= 1'b0;
            b_write <= 1'b0;
        end else begin
            a_enable <= 1'b0;
            a_write <= 1'b0;
            b_enable <= 1'b0;
            b_write <= 1'b0;
            if (response_2) begin
                a_enable <= 1'b1;
                a_write <= 1'b1;
                b_enable <= 1'b1;
                b_write <= 1'b1;
            end else if (phase == MAC) begin
                a_enable <= step != 6'd0;
                b_enable <= 1'b1;
            end else if (phase == FFT) begin
                a_enable <= (fft_issue && pass[0]) || (fft_write && !pass[0]);
                a_write <= fft_write && !pass[0];
                b_enable <= (fft_issue && pass != 3'd0 && !pass[0]) || (fft_write && pass[0]);
                b_write <= fft_write && pass[0];
            end else if (phase == PEAK) begin
                a_enable <= peak_step == 3'd1 || peak_step == 3'd2;
            end
        end
    end

    always @(posedge gclk) begin
        if (response_2) begin
            a_address <= {1'b0, response_2_row};
            a_data <= z_word;
            b_address <= {1'b0, response_2_row};
            b_data <= z_word;
        end else if (phase == MAC) begin
            a_address <= step - 6'd1;
            b_address <= (step == last_step) ? {2'd0, sweep} + 6'd1 : {2'd0, sweep} + step;
        end else if (phase == FFT) begin
            a_address <= pass[0] ? butterfly : fft_write_address;
            a_data <= fft_write_data;
            b_address <= pass[0] ? fft_write_address : butterfly;
            b_data <= fft_write_data;
        end else if (phase == PEAK) begin
            a_address <= peak_step == 3'd1 ? below_position[5:0] : above_position[5:0];
        end
    end

    // INTERPOLATION
    // Parabolic vertex: offset = 256 (above - below) / (2 peak - below - above), in 1/512 bin.
    reg  [16:0] numerator;
    reg  [16:0] denominator;
    reg         divide_start;
    reg  [15:0] offset;
    wire [9:0]  quotient;
    wire [16:0] magnitude = numerator[16] ? 17'd0 - numerator : numerator;
    wire [9:0]  rounded = quotient + 10'd1;

    always @(posedge gclk) begin
        if (phase == PEAK && peak_step == 3'd5) begin
            numerator <= $signed(above) - $signed(below);
            denominator <= {peak, 1'b0} - {below[15], below} - {above[15], above};
        end
        if (divide_done)
            offset <= numerator[16] ? 16'd0 - {7'd0, rounded[9:1]} : {7'd0, rounded[9:1]};
    end

    always @(posedge gclk) begin
        if (!rst_n)
            divide_start <= 1'b0;
        else
            divide_start <= phase == PEAK && peak_step == 3'd5;
    end

    fe_divider divider (
        .clk        (gclk),
        .rst_n      (rst_n),
        .start      (divide_start),
        .numerator  (magnitude[15:0]),
        .denominator(denominator),
        .done       (divide_done),
        .quotient   (quotient)
    );

    assign frequency = {peak_bin, 9'd0} + offset;

endmodule
