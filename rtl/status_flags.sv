// Sticky status flags

module status_flags (
    input  logic clk,
    input  logic rst_n,
    input  logic overflow_event,
    input  logic underflow_event,
    input  logic capture,
    output logic overflow,
    output logic underflow
);

    // Clear on the read edge; an event on that edge sets the flag again
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
            underflow <= 1'b0;
        end else begin
            overflow <= overflow_event | (overflow & ~capture);
            underflow <= underflow_event | (underflow & ~capture);
        end
    end

endmodule
