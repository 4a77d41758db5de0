// Decision output

module decision_output
    import vauxite_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  slot_phase,
    input  logic        decision_strobe,
    input  logic [1:0]  decision_bits,
    input  symbol_tag_t decision_tag,
    output logic        be_valid,
    output logic [1:0]  be_bits,
    output logic        be_segment_sync,
    output logic        be_field_sync
);

    // Decisions arrive in phase 9 and leave in phase 4 of the next slot
    localparam logic [3:0] RELEASE_PHASE = 4'd3;

    logic       held_valid;
    logic [1:0] held_bits;
    logic       held_segment_sync;
    logic       held_field_sync;
    logic       release_now;

    assign release_now = slot_phase == RELEASE_PHASE && held_valid;

    // Hold the decision until its slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_bits <= '0;
            held_segment_sync <= 1'b0;
            held_field_sync <= 1'b0;
        end else if (decision_strobe) begin
            held_valid <= decision_tag.valid && decision_tag.locked;
            held_bits <= decision_bits;
            held_segment_sync <= decision_tag.sync;
            held_field_sync <= decision_tag.field;
        end else if (slot_phase == RELEASE_PHASE) begin
            held_valid <= 1'b0;
        end
    end

    // Drive the ports for one cycle, zero otherwise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            be_valid <= 1'b0;
            be_bits <= '0;
            be_segment_sync <= 1'b0;
            be_field_sync <= 1'b0;
        end else begin
            be_valid <= release_now;
            be_bits <= release_now ? held_bits : 2'b00;
            be_segment_sync <= release_now && held_segment_sync;
            be_field_sync <= release_now && held_field_sync;
        end
    end

endmodule
