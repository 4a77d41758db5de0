// Slot timer

module slot_timer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       axi_toggle,
    output logic [3:0] slot_phase,
    output logic       slot_last,
    output logic       axi_edge
);

    logic toggle_copy;
    logic first_cycle;

    // Count phases 0 to 12
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 4'd0;
            slot_last <= 1'b0;
        end else begin
            slot_phase <= slot_last ? 4'd0 : slot_phase + 4'd1;
            slot_last <= slot_phase == 4'd11;
        end
    end

    // Follow the register clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_copy <= 1'b0;
            first_cycle <= 1'b1;
        end else begin
            toggle_copy <= axi_toggle;
            first_cycle <= 1'b0;
        end
    end

    // The copy is stale in the first cycle after reset, so that cycle counts as an edge.
    // Every request qualified by axi_edge can act twice without harm.
    assign axi_edge = first_cycle | (toggle_copy == axi_toggle);

endmodule
