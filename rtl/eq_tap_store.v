// Per-carrier tap stores with one valid flag per terminal.
module eq_tap_store #(
    parameter TAP_BITS = 196
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                read,
    input  wire                write,
    input  wire [1:0]          carrier,
    input  wire [5:0]          terminal,
    input  wire [TAP_BITS-1:0] write_taps,
    output wire [TAP_BITS-1:0] read_taps,
    output wire                entry_valid
);

    // ENTRY VALID FLAGS
    // The SRAM keeps its contents through reset, so validity lives in flops.
    reg [255:0] valid_flags;

    always @(posedge clk) begin
        if (!rst_n)
            valid_flags <= 256'd0;
        else if (write)
            valid_flags[{carrier, terminal}] <= 1'b1;
    end

    // The flag is taken with the SRAM read, so the 256-way select is off the
    // load path into the taps.
    reg valid_at_read;

    always @(posedge clk) begin
        if (read)
            valid_at_read <= valid_flags[{carrier, terminal}];
    end

    assign entry_valid = valid_at_read;

    // STORES
    wire [255:0] write_word = {{(256 - TAP_BITS){1'b0}}, write_taps};
    wire [1023:0] read_words;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : store
            ram_64x256 ram (
                .clk       (clk),
                .enable    ((read | write) & (carrier == c)),
                .write     (write),
                .address   (terminal),
                .write_data(write_word),
                .read_data (read_words[256*c +: 256])
            );
        end
    endgenerate

    assign read_taps = read_words[256*carrier +: TAP_BITS];

endmodule
