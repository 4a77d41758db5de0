// Decoder mutant miter

module decoder_miter
    import vauxite_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_toggle,
    input  logic        eq_strobe,
    input  logic [11:0] eq_y,
    input  symbol_tag_t eq_tag,
    input  logic [15:0] ring_read_data_0,
    input  logic [15:0] ring_read_data_1,
    input  logic [31:0] survivor_read_data,
    input  logic [31:0] reliability_read_data
);

    logic [3:0] slot_phase;
    logic       slot_last;
    logic       axi_edge;

    logic        original_post_use;
    logic [7:0]  original_post_mean;
    logic        original_decision_strobe;
    logic [1:0]  original_decision_bits;
    symbol_tag_t original_decision_tag;
    logic        original_be_valid;
    logic [1:0]  original_be_bits;
    logic        original_be_segment_sync;
    logic        original_be_field_sync;

    logic        mutant_post_use;
    logic [7:0]  mutant_post_mean;
    logic        mutant_decision_strobe;
    logic [1:0]  mutant_decision_bits;
    symbol_tag_t mutant_decision_tag;
    logic        mutant_be_valid;
    logic [1:0]  mutant_be_bits;
    logic        mutant_be_segment_sync;
    logic        mutant_be_field_sync;

    logic        core_rst_n;
    logic        strobe;
    logic [11:0] samples;
    symbol_tag_t tag;
    logic [15:0] ring_data_0;
    logic [15:0] ring_data_1;
    logic [31:0] survivor_data;
    logic [31:0] reliability_data;

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Select the stimulus
    // The proof script joins the read data of both copies' macros to ring_data_0 and its neighbours.
`ifdef FIXED_PATTERN
    assign core_rst_n = started;
    assign strobe = slot_phase == 4'd4;
    assign samples = 12'h155;
    assign tag = symbol_tag_t'{valid: 1'b1, locked: 1'b1, data: 1'b1, default: '0};
    assign ring_data_0 = 16'h30c5;
    assign ring_data_1 = 16'h30c5;
    assign survivor_data = '1;
    assign reliability_data = 32'h0f0f0f0f;
`else
    assign core_rst_n = rst_n;
    assign strobe = eq_strobe;
    assign samples = eq_y;
    assign tag = eq_tag;
    assign ring_data_0 = ring_read_data_0;
    assign ring_data_1 = ring_read_data_1;
    assign survivor_data = survivor_read_data;
    assign reliability_data = reliability_read_data;
`endif

    // Count the slot phases as in the block
    slot_timer u_timer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .axi_toggle (axi_toggle),
        .slot_phase (slot_phase),
        .slot_last  (slot_last),
        .axi_edge   (axi_edge)
    );

    // Original decoder and output stage
    trellis_decoder u_original (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .eq_strobe       (strobe),
        .eq_y            (samples),
        .eq_tag          (tag),
        .post_use        (original_post_use),
        .post_mean       (original_post_mean),
        .decision_strobe (original_decision_strobe),
        .decision_bits   (original_decision_bits),
        .decision_tag    (original_decision_tag)
    );

    decision_output u_original_output (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .decision_strobe (original_decision_strobe),
        .decision_bits   (original_decision_bits),
        .decision_tag    (original_decision_tag),
        .be_valid        (original_be_valid),
        .be_bits         (original_be_bits),
        .be_segment_sync (original_be_segment_sync),
        .be_field_sync   (original_be_field_sync)
    );

    // Mutant decoder and output stage
    trellis_decoder_mutant u_mutant (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .eq_strobe       (strobe),
        .eq_y            (samples),
        .eq_tag          (tag),
        .post_use        (mutant_post_use),
        .post_mean       (mutant_post_mean),
        .decision_strobe (mutant_decision_strobe),
        .decision_bits   (mutant_decision_bits),
        .decision_tag    (mutant_decision_tag)
    );

    decision_output u_mutant_output (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .decision_strobe (mutant_decision_strobe),
        .decision_bits   (mutant_decision_bits),
        .decision_tag    (mutant_decision_tag),
        .be_valid        (mutant_be_valid),
        .be_bits         (mutant_be_bits),
        .be_segment_sync (mutant_be_segment_sync),
        .be_field_sync   (mutant_be_field_sync)
    );

    // The timer, equalizer, decoder and output stage share core_rst_n (vauxite.sv lines 187, 237, 259 and 274).
    first_cycle_reset: assume property (@(posedge clk) started || !rst_n);

`ifdef STROBE_EVERY_SLOT
    // The equalizer registers slot_phase == 3, so the strobe is high in phase 4 of every slot (feedback_loop.sv line 71).
    strobe_every_slot: assume property (@(posedge clk) strobe == (slot_phase == 4'd4));
`else
    // The strobe can only come in phase 4 (feedback_loop.sv line 71), and it may be missing from a slot here.
    strobe_in_phase: assume property (@(posedge clk) !strobe || slot_phase == 4'd4);
`endif

    // Compare what leaves the decoder for the equalizer
    same_post_use: assert property (@(posedge clk) !started || original_post_use == mutant_post_use);
    same_post_mean: assert property (@(posedge clk) !started || original_post_mean == mutant_post_mean);

    // Compare the decisions where the output stage takes them
    same_decision_strobe: assert property (@(posedge clk) !started || original_decision_strobe == mutant_decision_strobe);
    same_decision_tag: assert property (@(posedge clk) !started || original_decision_tag == mutant_decision_tag);
    same_strobed_bits: assert property (@(posedge clk) !started || !original_decision_strobe || original_decision_bits == mutant_decision_bits);

`ifdef STROBE_EVERY_SLOT
    // Every slot after the first has its symbol
    present_after_first_strobe: assert property (@(posedge clk) !started || u_timer.slot_phase <= 4'd4 || u_original.present);

    same_decision_bits: assert property (@(posedge clk) !started || original_decision_bits == mutant_decision_bits);
`endif

    // Compare the back-end ports
    same_be_valid: assert property (@(posedge clk) !started || original_be_valid == mutant_be_valid);
    same_be_bits: assert property (@(posedge clk) !started || original_be_bits == mutant_be_bits);
    same_be_segment_sync: assert property (@(posedge clk) !started || original_be_segment_sync == mutant_be_segment_sync);
    same_be_field_sync: assert property (@(posedge clk) !started || original_be_field_sync == mutant_be_field_sync);

`ifndef PORTS_ONLY
    // Hold the slot timer in its own cycle
    timer_range: assert property (@(posedge clk) !started || u_timer.slot_phase <= 4'd12);
    timer_last: assert property (@(posedge clk) !started || u_timer.slot_last == (u_timer.slot_phase == 4'd12));

    // Match every register outside the mutated cone
    same_input_state: assert property (@(posedge clk) !started
        || {u_original.present, u_original.soft_input, u_original.symbol_data, u_original.symbol_decoder,
            u_original.output_count, u_original.history_24, u_original.history_288, u_original.ring_entry_0, u_original.ring_entry_1}
        == {u_mutant.present, u_mutant.soft_input, u_mutant.symbol_data, u_mutant.symbol_decoder,
            u_mutant.output_count, u_mutant.history_24, u_mutant.history_288, u_mutant.ring_entry_0, u_mutant.ring_entry_1});
    same_latest_step: assert property (@(posedge clk) !started || u_original.latest_step == u_mutant.latest_step);
    same_stored_reliability: assert property (@(posedge clk) !started || u_original.stored_reliability == u_mutant.stored_reliability);
    same_decision_state: assert property (@(posedge clk) !started
        || {u_original.decision_emit, u_original.decision_data, u_original.decision_sync, u_original.decision_field, u_original.decision_decoder}
        == {u_mutant.decision_emit, u_mutant.decision_data, u_mutant.decision_sync, u_mutant.decision_field, u_mutant.decision_decoder});
    same_acs_metrics: assert property (@(posedge clk) !started
        || {u_original.u_acs.minimum_metric, u_original.u_acs.old_metric, u_original.u_acs.stepping}
        == {u_mutant.u_acs.minimum_metric, u_mutant.u_acs.old_metric, u_mutant.u_acs.stepping});
    same_acs_best_state: assert property (@(posedge clk) !started || u_original.u_acs.best_state == u_mutant.u_acs.best_state);
    same_acs_branch_metric: assert property (@(posedge clk) !started || u_original.u_acs.branch_metric == u_mutant.u_acs.branch_metric);
    same_acs_new_metric: assert property (@(posedge clk) !started || u_original.u_acs.new_metric == u_mutant.u_acs.new_metric);
    same_acs_path_metric: assert property (@(posedge clk) !started || u_original.u_acs.path_metric == u_mutant.u_acs.path_metric);
    same_trace_requests: assert property (@(posedge clk) !started
        || {u_original.u_traceback.mean_valid, u_original.u_traceback.mean_span, u_original.u_traceback.mean_top_offset,
            u_original.u_traceback.mean_bottom_offset, u_original.u_traceback.mean_best_state,
            u_original.u_traceback.decision_valid, u_original.u_traceback.decision_span, u_original.u_traceback.decision_top_offset,
            u_original.u_traceback.decision_bottom_offset, u_original.u_traceback.decision_best_state}
        == {u_mutant.u_traceback.mean_valid, u_mutant.u_traceback.mean_span, u_mutant.u_traceback.mean_top_offset,
            u_mutant.u_traceback.mean_bottom_offset, u_mutant.u_traceback.mean_best_state,
            u_mutant.u_traceback.decision_valid, u_mutant.u_traceback.decision_span, u_mutant.u_traceback.decision_top_offset,
            u_mutant.u_traceback.decision_bottom_offset, u_mutant.u_traceback.decision_best_state});
    same_trace_control: assert property (@(posedge clk) !started
        || {u_original.u_traceback.survivor_word, u_original.u_traceback.trace_mean, u_original.u_traceback.trace_first,
            u_original.u_traceback.trace_last, u_original.u_traceback.trace_range, u_original.u_traceback.trace_bottom_offset,
            u_original.u_traceback.trace_start_state, u_original.u_traceback.trace_state}
        == {u_mutant.u_traceback.survivor_word, u_mutant.u_traceback.trace_mean, u_mutant.u_traceback.trace_first,
            u_mutant.u_traceback.trace_last, u_mutant.u_traceback.trace_range, u_mutant.u_traceback.trace_bottom_offset,
            u_mutant.u_traceback.trace_start_state, u_mutant.u_traceback.trace_state});
    same_held_flags: assert property (@(posedge clk) !started
        || {u_original_output.held_valid, u_original_output.held_segment_sync, u_original_output.held_field_sync}
        == {u_mutant_output.held_valid, u_mutant_output.held_segment_sync, u_mutant_output.held_field_sync});

    // Match the mutated cone where the design reads it
    same_mean_result: assert property (@(posedge clk) !started
        || {u_original.mean_state, u_original.mean_branch} == {u_mutant.mean_state, u_mutant.mean_branch});
    same_decided_z2: assert property (@(posedge clk) !started || u_original.decided_z2 == u_mutant.decided_z2);
    same_held_bits: assert property (@(posedge clk) !started || u_original_output.held_bits == u_mutant_output.held_bits);

    // A decision to emit with data is always traced
    emitted_is_traced: assert property (@(posedge clk) !started
        || !(u_original.decision_emit && u_original.decision_data) || u_original.u_traceback.decision_valid);

    // No branch is traced before the first decision
    same_branch_before_history: assert property (@(posedge clk) !started
        || u_original.history_288 || u_original.decision_branch == u_mutant.decision_branch);

    // The traced branch is written in phase decision_span and read in phase 8
    same_traced_branch: assert property (@(posedge clk) !started
        || !(u_original.u_traceback.decision_valid && u_timer.slot_phase <= 4'd8 && u_timer.slot_phase > 4'(u_original.u_traceback.decision_span))
        || u_original.decision_branch == u_mutant.decision_branch);
`endif

endmodule
