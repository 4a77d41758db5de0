// Traceback mutant miter

module traceback_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_toggle,
    input  logic [3:0]  request_decoder,
    input  logic [5:0]  request_latest,
    input  logic [5:0]  request_step,
    input  logic [1:0]  request_best_state,
    input  logic        mean_request,
    input  logic        decision_request,
    input  logic [31:0] survivor_read_data
);

    logic [3:0] slot_phase;
    logic       slot_last;
    logic       axi_edge;

    logic       original_read_enable;
    logic [7:0] original_read_address;
    logic       original_mean_valid;
    logic [1:0] original_mean_state;
    logic [2:0] original_mean_branch;
    logic [1:0] original_decision_branch;

    logic       mutant_read_enable;
    logic [7:0] mutant_read_address;
    logic       mutant_mean_valid;
    logic [1:0] mutant_mean_state;
    logic [2:0] mutant_mean_branch;
    logic [1:0] mutant_decision_branch;

    // Count the slot phases as the decoder sees them
    slot_timer u_timer (
        .clk        (clk),
        .rst_n      (rst_n),
        .axi_toggle (axi_toggle),
        .slot_phase (slot_phase),
        .slot_last  (slot_last),
        .axi_edge   (axi_edge)
    );

    // The request fields stay free because the decoder drives them from ring words and
    // step counters (trellis_decoder.sv lines 252 to 257), and they are sampled only in phases 8 and 9.
    decoder_traceback u_original (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .slot_phase            (slot_phase),
        .request_decoder       (request_decoder),
        .request_latest        (request_latest),
        .request_step          (request_step),
        .request_best_state    (request_best_state),
        .mean_request          (mean_request),
        .decision_request      (decision_request),
        .survivor_read_enable  (original_read_enable),
        .survivor_read_address (original_read_address),
        .survivor_read_data    (survivor_read_data),
        .mean_valid            (original_mean_valid),
        .mean_state            (original_mean_state),
        .mean_branch           (original_mean_branch),
        .decision_branch       (original_decision_branch)
    );

    decoder_traceback_mutant u_mutant (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .slot_phase            (slot_phase),
        .request_decoder       (request_decoder),
        .request_latest        (request_latest),
        .request_step          (request_step),
        .request_best_state    (request_best_state),
        .mean_request          (mean_request),
        .decision_request      (decision_request),
        .survivor_read_enable  (mutant_read_enable),
        .survivor_read_address (mutant_read_address),
        .survivor_read_data    (survivor_read_data),
        .mean_valid            (mutant_mean_valid),
        .mean_state            (mutant_mean_state),
        .mean_branch           (mutant_mean_branch),
        .decision_branch       (mutant_decision_branch)
    );

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // The timer, both copies and the decoder share one reset (trellis_decoder.sv line 250).
    first_cycle_reset: assume property (@(posedge clk) started || !rst_n);

    // Compare every output
    same_read_enable: assert property (@(posedge clk) !started || original_read_enable == mutant_read_enable);
    same_read_address: assert property (@(posedge clk) !started || original_read_address == mutant_read_address);
    same_mean_valid: assert property (@(posedge clk) !started || original_mean_valid == mutant_mean_valid);
    same_mean_state: assert property (@(posedge clk) !started || original_mean_state == mutant_mean_state);
    same_mean_branch: assert property (@(posedge clk) !started || original_mean_branch == mutant_mean_branch);
    same_decision_branch: assert property (@(posedge clk) !started || original_decision_branch == mutant_decision_branch);

endmodule
