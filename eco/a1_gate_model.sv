// Reliability gate reference

module a1_gate_model (
    input  logic [7:0] mean,
    input  logic [5:0] reliability,
    input  logic [5:0] threshold,
    output logic [7:0] fed_back_next
);

    assign fed_back_next = (reliability < threshold) ? 8'd0 : mean;

endmodule
