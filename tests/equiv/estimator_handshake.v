// Estimator handshake with the end of a job left free while a job is out.
module estimator_handshake (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       job_valid,
    input  wire [2:0] job_buffer,
    output wire       job_ready,
    input  wire       finish,
    output reg        done_valid,
    output reg  [2:0] done_buffer
);

    reg  busy;
    wire accept = job_valid & ~busy;
    wire busy_finish = finish & busy;

    assign job_ready = ~busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done_buffer <= 3'd0;
            done_valid <= 1'b0;
        end else begin
            busy <= accept | (busy & ~busy_finish);
            done_valid <= busy_finish;
            if (accept)
                done_buffer <= job_buffer;
        end
    end

endmodule
