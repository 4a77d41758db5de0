// Vauxite-TEQ top level

module vauxite
    import vauxite_pkg::*;
#(
    parameter int FEEDBACK_TAPS = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic        fe_valid,
    input  logic [9:0]  fe_a_sample,
    input  logic [9:0]  fe_b_sample,
    input  logic        fe_a_segment_sync,
    input  logic        fe_a_field_sync,
    input  logic        fe_b_segment_sync,
    input  logic        fe_b_field_sync,

    output logic        be_valid,
    output logic [1:0]  be_bits,
    output logic        be_segment_sync,
    output logic        be_field_sync,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Lanes for both feed-forward filters and feedback taps 2 to K
    localparam int LANES = (48 + FEEDBACK_TAPS - 1 + 11) / 12;

    logic                core_rst_n;
    logic                axi_core_rst_n;
    logic                core_in_reset;

    logic [3:0]          slot_phase;
    logic                slot_last;
    logic                axi_edge;

    logic                setting_run;
    logic                setting_adapt;
    logic                setting_auto_align;
    logic [3:0]          setting_step_a;
    logic [3:0]          setting_step_b;
    logic [3:0]          setting_step_feedback;
    logic [10:0]         setting_skew_value;
    logic                setting_skew_hold;
    logic [3:0]          setting_slope;
    logic [5:0]          setting_threshold;
    logic [7:0]          coef_index;
    logic                restart_request;
    logic                coef_index_write;
    logic                status_capture;
    logic                axi_toggle;
    logic                restart;
    logic                coef_index_update;
    logic                status_clear;
    equalizer_settings_t settings;

    logic [19:0]         word_a;
    logic [19:0]         word_b;
    symbol_tag_t         word_tag;
    logic                aligned;
    logic                overflow_event;
    logic                underflow_event;
    logic                overflow;
    logic                underflow;
    logic [10:0]         measured_skew;
    logic                measured_skew_valid;

    logic                eq_strobe;
    logic [11:0]         eq_y;
    symbol_tag_t         eq_tag;
    logic [23:0]         error_power;
    logic [19:0]         coef_snapshot;
    logic                coef_ready;
    logic                post_use;
    logic [7:0]          post_mean;

    logic                decision_strobe;
    logic [1:0]          decision_bits;
    symbol_tag_t         decision_tag;

    // Synchronize each reset in its own domain
    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_in_n  (axi_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_core_rst_n)
    );

    assign core_in_reset = ~core_rst_n;

    // Register file
    axi_regs #(
        .FEEDBACK_TAPS (FEEDBACK_TAPS),
        .LANES         (LANES)
    ) u_regs (
        .axi_clk               (axi_clk),
        .axi_rst_n             (axi_core_rst_n),
        .s_axi_awvalid         (s_axi_awvalid),
        .s_axi_awready         (s_axi_awready),
        .s_axi_awaddr          (s_axi_awaddr),
        .s_axi_wvalid          (s_axi_wvalid),
        .s_axi_wready          (s_axi_wready),
        .s_axi_wdata           (s_axi_wdata),
        .s_axi_wstrb           (s_axi_wstrb),
        .s_axi_bvalid          (s_axi_bvalid),
        .s_axi_bready          (s_axi_bready),
        .s_axi_bresp           (s_axi_bresp),
        .s_axi_arvalid         (s_axi_arvalid),
        .s_axi_arready         (s_axi_arready),
        .s_axi_araddr          (s_axi_araddr),
        .s_axi_rvalid          (s_axi_rvalid),
        .s_axi_rready          (s_axi_rready),
        .s_axi_rdata           (s_axi_rdata),
        .s_axi_rresp           (s_axi_rresp),
        .setting_run           (setting_run),
        .setting_adapt         (setting_adapt),
        .setting_auto_align    (setting_auto_align),
        .setting_step_a        (setting_step_a),
        .setting_step_b        (setting_step_b),
        .setting_step_feedback (setting_step_feedback),
        .setting_skew_value    (setting_skew_value),
        .setting_skew_hold     (setting_skew_hold),
        .setting_slope         (setting_slope),
        .setting_threshold     (setting_threshold),
        .coef_index            (coef_index),
        .restart_request       (restart_request),
        .coef_index_write      (coef_index_write),
        .status_capture        (status_capture),
        .axi_toggle            (axi_toggle),
        .core_in_reset         (core_in_reset),
        .aligned               (aligned),
        .overflow              (overflow),
        .underflow             (underflow),
        .measured_skew         (measured_skew),
        .measured_skew_valid   (measured_skew_valid),
        .error_power           (error_power),
        .coef_snapshot         (coef_snapshot),
        .coef_ready            (coef_ready)
    );

    // Requests from the register file act once per register clock cycle
    assign restart = restart_request & axi_edge;
    assign coef_index_update = coef_index_write & axi_edge;
    assign status_clear = status_capture & axi_edge;

    assign settings.adapt = setting_adapt;
    assign settings.step_a = setting_step_a;
    assign settings.step_b = setting_step_b;
    assign settings.step_feedback = setting_step_feedback;
    assign settings.slope = setting_slope;
    assign settings.threshold = setting_threshold;

    // Slot timer
    slot_timer u_timer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .axi_toggle (axi_toggle),
        .slot_phase (slot_phase),
        .slot_last  (slot_last),
        .axi_edge   (axi_edge)
    );

    // Branch aligner
    branch_align u_align (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .slot_phase          (slot_phase),
        .fe_valid            (fe_valid),
        .fe_a_sample         (fe_a_sample),
        .fe_b_sample         (fe_b_sample),
        .fe_a_segment_sync   (fe_a_segment_sync),
        .fe_a_field_sync     (fe_a_field_sync),
        .fe_b_segment_sync   (fe_b_segment_sync),
        .fe_b_field_sync     (fe_b_field_sync),
        .setting_run         (setting_run),
        .setting_auto_align  (setting_auto_align),
        .setting_skew_value  (setting_skew_value),
        .setting_skew_hold   (setting_skew_hold),
        .restart             (restart),
        .word_a              (word_a),
        .word_b              (word_b),
        .word_tag            (word_tag),
        .aligned             (aligned),
        .overflow_event      (overflow_event),
        .underflow_event     (underflow_event),
        .measured_skew       (measured_skew),
        .measured_skew_valid (measured_skew_valid)
    );

    // Sticky status flags
    status_flags u_status (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .overflow_event  (overflow_event),
        .underflow_event (underflow_event),
        .capture         (status_clear),
        .overflow        (overflow),
        .underflow       (underflow)
    );

    // Equalizer
    equalizer #(
        .FEEDBACK_TAPS (FEEDBACK_TAPS)
    ) u_eq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .slot_phase       (slot_phase),
        .word_a           (word_a),
        .word_b           (word_b),
        .word_tag         (word_tag),
        .settings         (settings),
        .post_use         (post_use),
        .post_mean        (post_mean),
        .coef_index       (coef_index),
        .coef_index_write (coef_index_update),
        .eq_strobe        (eq_strobe),
        .eq_y             (eq_y),
        .eq_tag           (eq_tag),
        .error_power      (error_power),
        .coef_snapshot    (coef_snapshot),
        .coef_ready       (coef_ready)
    );

    // Trellis decoder
    trellis_decoder u_decoder (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .eq_strobe       (eq_strobe),
        .eq_y            (eq_y),
        .eq_tag          (eq_tag),
        .post_use        (post_use),
        .post_mean       (post_mean),
        .decision_strobe (decision_strobe),
        .decision_bits   (decision_bits),
        .decision_tag    (decision_tag)
    );

    // Decision output
    decision_output u_output (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_phase      (slot_phase),
        .decision_strobe (decision_strobe),
        .decision_bits   (decision_bits),
        .decision_tag    (decision_tag),
        .be_valid        (be_valid),
        .be_bits         (be_bits),
        .be_segment_sync (be_segment_sync),
        .be_field_sync   (be_field_sync)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
