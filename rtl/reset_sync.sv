// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [1:0] stage;

    // Assert and release on clock edges so the other domain never sees a change between its edges
    always_ff @(posedge clk) begin
        stage <= {stage[0], reset_in_n};
    end

    // Bypass in test mode so the tester drives every reset directly
    assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
