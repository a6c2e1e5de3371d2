// Equalizer and carrier loop: trains on the stored preamble, then slices the data and sends soft bits.
module equalizer #(
    parameter FFE_TAPS = 4
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,

    // JOB FROM THE BURST WRITER
    input  wire                          eq_job_valid,
    input  wire [2:0]                    eq_job_buffer,
    input  wire [1:0]                    eq_job_carrier,
    input  wire [5:0]                    eq_job_terminal,
    input  wire                          eq_job_mod,
    input  wire [9:0]                    eq_job_length,
    input  wire [10:0]                   eq_job_tag,
    input  wire [31:0]                   eq_job_time,
    input  wire [15:0]                   eq_job_freq,
    output wire                          eq_job_ready,

    // BURST BUFFER READ
    output reg                           eq_rd_en,
    output reg  [2:0]                    eq_rd_buffer,
    output reg  [7:0]                    eq_rd_row,
    input  wire [127:0]                  eq_rd_data,

    // JOB DONE
    output reg                           eq_done_valid,
    output wire [2:0]                    eq_done_buffer,

    // REGISTER FIELDS
    input  wire [3:0]                    cfg_mu_shift,
    input  wire [4:0]                    cfg_kp_shift,
    input  wire [4:0]                    cfg_ki_shift,
    input  wire [(FFE_TAPS+3)*28-1:0]    cfg_default_taps,

    // SOFT-BIT STREAM
    output wire [63:0]                   soft_tdata,
    output wire                          soft_tvalid,
    output wire                          soft_tlast,
    output wire                          soft_tuser,
    input  wire                          soft_tready
);

    localparam TAP_BITS = (FFE_TAPS + 3) * 28;
    localparam DRAIN_CYCLES = 14;

    localparam IDLE   = 3'd0;
    localparam READ   = 3'd1;
    localparam WAIT_1 = 3'd2;
    localparam WAIT_2 = 3'd3;
    localparam INIT   = 3'd4;
    localparam RUN    = 3'd5;
    localparam DRAIN  = 3'd6;
    localparam WRITE  = 3'd7;

    // JOB CONTROL
    reg  [2:0] state;
    reg  [2:0] next_state;
    reg        run;                 // the pipeline advances in this cycle
    reg  [3:0] drain_count;
    wire       accept = eq_job_valid & eq_job_ready;
    wire       last_issue;
    wire       fifo_room;

    always @(*) begin
        next_state = state;
        case (state)
            IDLE:   if (accept) next_state = READ;
            READ:   next_state = WAIT_1;
            WAIT_1: next_state = WAIT_2;
            WAIT_2: next_state = INIT;
            INIT:   if (run) next_state = RUN;
            RUN:    if (run && last_issue) next_state = DRAIN;
            DRAIN:  if (run && drain_count == DRAIN_CYCLES - 1) next_state = WRITE;
            WRITE:  next_state = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            run <= 1'b0;
            eq_done_valid <= 1'b0;
        end else begin
            state <= next_state;
            run <= (next_state != IDLE) & fifo_room;
            eq_done_valid <= state == WRITE;
        end
    end

    always @(posedge clk) begin
        if (state == RUN)
            drain_count <= 4'd0;
        else if (run)
            drain_count <= drain_count + 4'd1;
    end

    assign eq_job_ready = state == IDLE;

    // JOB REGISTERS
    reg [2:0]  job_buffer;
    reg [1:0]  job_carrier;
    reg [5:0]  job_terminal;
    reg        job_qam;
    reg [9:0]  job_length;
    reg [10:0] job_tag;
    reg [31:0] job_time;
    reg [15:0] job_freq;
    reg [3:0]  mu_shift;
    reg [4:0]  kp_shift;
    reg [4:0]  ki_shift;

    always @(posedge clk) begin
        if (accept) begin
            job_buffer <= eq_job_buffer;
            job_carrier <= eq_job_carrier;
            job_terminal <= eq_job_terminal;
            job_qam <= eq_job_mod;
            job_length <= eq_job_length;
            job_tag <= eq_job_tag;
            job_time <= eq_job_time;
            job_freq <= eq_job_freq;
        end
        if (state == INIT && run) begin
            mu_shift <= cfg_mu_shift;
            kp_shift <= cfg_kp_shift;
            ki_shift <= cfg_ki_shift;
        end
    end

    assign eq_done_buffer = job_buffer;

    // PIPELINE CLOCK
    // The gate also opens in reset so that the pipeline's valid flags clear.
    wire pipeline_clk;

    clock_gate pipeline_gate (
        .clk      (clk),
        .enable   (run | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(pipeline_clk)
    );

    // SYMBOL ISSUE
    // Issue order: preamble symbols 0..63 twice, then the data symbols 64..length-1.
    reg  [8:0] symbol;
    reg        first_pass;
    reg        training;
    wire       issue = (state == RUN) & run;
    wire       even = ~symbol[0];
    wire       restart = symbol == 9'd0;
    wire       preamble_i;
    wire       preamble_q;

    assign last_issue = ~first_pass & ({1'b0, symbol} == job_length - 10'd1);

    always @(posedge clk) begin
        if (state == INIT) begin
            symbol <= 9'd0;
            first_pass <= 1'b1;
            training <= 1'b1;
        end else if (issue) begin
            if (first_pass && symbol == 9'd63) begin
                symbol <= 9'd0;
                first_pass <= 1'b0;
            end else begin
                symbol <= symbol + 9'd1;
                if (symbol == 9'd63)
                    training <= 1'b0;
            end
        end
    end

    preamble_rom preamble (
        .index     (symbol[5:0]),
        .i_negative(preamble_i),
        .q_negative(preamble_q)
    );

    // ROW READS
    // Row r + 2 is requested when symbol 2r takes row r, and it arrives three cycles later,
    // before symbol 2r + 4 can issue. A stall only delays the symbols, never the rows.
    reg  [9:0] read_count;
    reg  [1:0] read_pipe;
    reg        arrive_slot;
    reg        take_slot;
    wire [9:0] read_total = {1'b0, job_length[9:1]} + {9'd0, job_length[0]} + 10'd32;
    wire       read_next = issue & even & (read_count < read_total);
    wire [9:0] read_row = (read_count < 10'd32) ? read_count : read_count - 10'd32;

    always @(posedge clk) begin
        if (!rst_n) begin
            eq_rd_en <= 1'b0;
            read_pipe <= 2'd0;
        end else begin
            eq_rd_en <= accept | (state == READ) | read_next;
            read_pipe <= {read_pipe[0], eq_rd_en};
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            eq_rd_buffer <= eq_job_buffer;
            eq_rd_row <= 8'd0;
            read_count <= 10'd1;
            arrive_slot <= 1'b0;
            take_slot <= 1'b0;
        end else begin
            if (state == READ) begin
                eq_rd_row <= 8'd1;
                read_count <= 10'd2;
            end else if (read_next) begin
                eq_rd_row <= read_row[7:0];
                read_count <= read_count + 10'd1;
            end
            if (read_pipe[1])
                arrive_slot <= ~arrive_slot;
            if (issue && even)
                take_slot <= ~take_slot;
        end
    end

    // ROW SLOTS
    wire [1:0] slot_clk;
    reg  [127:0] slot_0;
    reg  [127:0] slot_1;

    clock_gate slot_0_gate (
        .clk      (clk),
        .enable   (read_pipe[1] & ~arrive_slot),
        .scan_en  (scan_en),
        .gated_clk(slot_clk[0])
    );

    clock_gate slot_1_gate (
        .clk      (clk),
        .enable   (read_pipe[1] & arrive_slot),
        .scan_en  (scan_en),
        .gated_clk(slot_clk[1])
    );

    always @(posedge slot_clk[0]) begin
        slot_0 <= eq_rd_data;
    end

    always @(posedge slot_clk[1]) begin
        slot_1 <= eq_rd_data;
    end

    // SAMPLE PAIR OF THE ISSUED SYMBOL
    reg  [63:0]  hold;              // odd symbol's samples of the current row
    wire [127:0] row = take_slot ? slot_1 : slot_0;
    wire [31:0]  early = even ? row[31:0] : hold[31:0];
    wire [31:0]  late = even ? row[63:32] : hold[63:32];

    always @(posedge pipeline_clk) begin
        if (issue && even)
            hold <= row[127:64];
    end

    // TOKENS
    // token[s] describes the symbol issued s pipeline cycles ago.
    localparam ADAPTING = 8;
    localparam DATA     = 7;
    localparam LAST     = 6;
    localparam HAS_1    = 5;
    localparam HAS_2    = 4;
    localparam HAS_3    = 3;
    localparam TRAINING = 2;
    localparam PRE_I    = 1;
    localparam PRE_Q    = 0;

    reg  [14:1]   token_valid;
    reg  [15*9-1:9] token_bits;
    wire [8:0]    token [1:14];

    always @(posedge pipeline_clk) begin
        if (!rst_n)
            token_valid <= 14'd0;
        else
            token_valid <= {token_valid[13:1], issue};
    end

    always @(posedge pipeline_clk) begin
        token_bits <= {token_bits[14*9-1:9], ~first_pass, ~training, last_issue, symbol >= 9'd1,
                       symbol >= 9'd2, symbol >= 9'd3, training, preamble_i, preamble_q};
    end

    genvar s;
    generate
        for (s = 1; s <= 14; s = s + 1) begin : stage
            assign token[s] = token_bits[9*s +: 9];
        end
    endgenerate

    // TAP STORE
    wire                init = state == INIT;
    wire [TAP_BITS-1:0] taps;
    wire [TAP_BITS-1:0] stored_taps;
    wire                stored_valid;

    eq_tap_store #(
        .TAP_BITS(TAP_BITS)
    ) tap_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .read       (state == READ),
        .write      (state == WRITE),
        .carrier    (job_carrier),
        .terminal   (job_terminal),
        .write_taps (taps),
        .read_taps  (stored_taps),
        .entry_valid(stored_valid)
    );

    // FEEDFORWARD
    wire [1:0]  input_level;
    wire        halve;
    wire [12:0] ffe_i;
    wire [12:0] ffe_q;

    eq_ffe #(
        .FFE_TAPS(FFE_TAPS)
    ) ffe (
        .clk         (pipeline_clk),
        .issue       (issue),
        .restart     (restart),
        .init        (init),
        .measure     (token_valid[1] & ~token[1][ADAPTING]),
        .scale       (token_valid[4] & token[4][ADAPTING]),
        .level       (input_level),
        .late_sample ({late[31:21], late[15:5]}),
        .early_sample({early[31:21], early[15:5]}),
        .taps        (taps[FFE_TAPS*28-1:0]),
        .out_i       (ffe_i),
        .out_q       (ffe_q)
    );

    // CARRIER LOOP AND DEROTATION
    // The table reads the phase while the symbol is in stage 3, so the NCO steps back
    // when the first symbol of the second pass is in stage 2.
    wire wrap = token_valid[2] & token[2][ADAPTING] & ~token[2][HAS_1];
    wire [18:0] phase_error;
    wire [18:0] detector_i;
    wire [18:0] detector_q;
    wire        loop_open;
    wire [8:0]  table_phase;
    wire [10:0] cosine;
    wire [10:0] sine;
    wire [13:0] derotated_i;
    wire [13:0] derotated_q;

    eq_loop carrier_loop (
        .clk        (pipeline_clk),
        .init       (init),
        .wrap       (wrap),
        .integrating(token_valid[11] & token[11][ADAPTING]),
        .phase_error(phase_error),
        .detector_i (detector_i),
        .detector_q (detector_q),
        .freq       (job_freq),
        .kp_shift   (kp_shift),
        .ki_shift   (ki_shift),
        .level      (input_level),
        .loop_open  (loop_open),
        .halve      (halve),
        .table_phase(table_phase)
    );

    eq_sincos sincos (
        .clk   (pipeline_clk),
        .phase (table_phase),
        .cosine(cosine),
        .sine  (sine)
    );

    eq_derotator derotator (
        .clk   (pipeline_clk),
        .in_i  (ffe_i),
        .in_q  (ffe_q),
        .cosine(cosine),
        .sine  (sine),
        .out_i (derotated_i),
        .out_q (derotated_q)
    );

    // DECISION FEEDBACK AND SLICER
    wire [15:0] z_i;
    wire [15:0] z_q;
    wire [3:0]  decision;

    eq_lookahead lookahead (
        .clk            (pipeline_clk),
        .qam            (job_qam),
        .common_has_3   (token[6][HAS_3]),
        .sums_has_1     (token[7][HAS_1]),
        .sums_has_2     (token[7][HAS_2]),
        .slicer_valid   (token_valid[9]),
        .slicer_training(token[9][TRAINING]),
        .preamble       ({token[9][PRE_I], token[9][PRE_Q]}),
        .derotated_i    (derotated_i),
        .derotated_q    (derotated_q),
        .tap_b1         (taps[28*FFE_TAPS +: 28]),
        .tap_b2         (taps[28*(FFE_TAPS+1) +: 28]),
        .tap_b3         (taps[28*(FFE_TAPS+2) +: 28]),
        .z_i            (z_i),
        .z_q            (z_q),
        .decision       (decision)
    );

    // ERROR AND ADAPTATION
    wire [9:0] error_i;
    wire [9:0] error_q;

    eq_error slicer_error (
        .clk        (pipeline_clk),
        .valid      (token_valid[10]),
        .z_i        (z_i),
        .z_q        (z_q),
        .decision   (decision),
        .loop_open  (loop_open),
        .detector_i (detector_i),
        .detector_q (detector_q),
        .error_i    (error_i),
        .error_q    (error_q),
        .phase_error(phase_error)
    );

    eq_adapt #(
        .FFE_TAPS(FFE_TAPS)
    ) adapt (
        .clk         (pipeline_clk),
        .init        (init),
        .tap_init    (stored_valid ? stored_taps : cfg_default_taps),
        .halve       (halve),
        .mu_shift    (mu_shift),
        .error_i     (error_i),
        .error_q     (error_q),
        .cosine      (cosine),
        .sine        (sine),
        .decision    (decision),
        .sample_signs({late[31], late[15], early[31], early[15]}),
        .dfe_update  (token_valid[12] & token[12][ADAPTING]),
        .dfe_has_1   (token[12][HAS_1]),
        .dfe_has_2   (token[12][HAS_2]),
        .dfe_has_3   (token[12][HAS_3]),
        .ffe_update  (token_valid[14] & token[14][ADAPTING]),
        .ffe_has_1   (token[14][HAS_1]),
        .ffe_has_2   (token[14][HAS_2]),
        .taps        (taps)
    );

    // SOFT BITS
    wire [63:0] beat;
    wire        beat_ready;
    wire        beat_last;

    eq_llr llr (
        .clk       (pipeline_clk),
        .rst_n     (rst_n),
        .init      (init),
        .qam       (job_qam),
        .z_i       (z_i),
        .z_q       (z_q),
        .pack      (token_valid[12] & token[12][DATA]),
        .pack_last (token[12][LAST]),
        .beat      (beat),
        .beat_ready(beat_ready),
        .beat_last (beat_last)
    );

    // Header: [63:32] time, [31:20] LLR count, [19] modulation, [18:13] terminal, [12:11] carrier, [10:0] tag.
    wire [9:0]  data_symbols = job_length - 10'd64;
    wire [11:0] llr_count = job_qam ? {data_symbols, 2'd0} : {1'b0, data_symbols, 1'b0};
    wire [63:0] header = {job_time, llr_count, job_qam, job_terminal, job_carrier, job_tag};
    wire        header_push = init & run;

    eq_soft_fifo soft_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (header_push | beat_ready & run),
        .push_data  (header_push ? {job_length == 10'd64, 1'b1, header} : {beat_last, 1'b0, beat}),
        .soft_tdata (soft_tdata),
        .soft_tvalid(soft_tvalid),
        .soft_tlast (soft_tlast),
        .soft_tuser (soft_tuser),
        .soft_tready(soft_tready),
        .room       (fifo_room)
    );

endmodule
