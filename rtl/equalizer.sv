// Equalizer

module equalizer
    import vauxite_pkg::*;
#(
    parameter int FEEDBACK_TAPS = 96
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic [3:0]          slot_phase,
    input  logic [19:0]         word_a,
    input  logic [19:0]         word_b,
    input  symbol_tag_t         word_tag,
    input  equalizer_settings_t settings,
    input  logic                post_use,
    input  logic [7:0]          post_mean,
    input  logic [7:0]          coef_index,
    input  logic                coef_index_write,
    output logic                eq_strobe,
    output logic [11:0]         eq_y,
    output symbol_tag_t         eq_tag,
    output logic [23:0]         error_power,
    output logic [19:0]         coef_snapshot,
    output logic                coef_ready
);

    localparam int LANES = (FEEDBACK_TAPS + 58) / 12;
    localparam int TAG_DELAY = 6;

    // Delay the tags to the equalizer output, gate open during reset as in the lanes
    logic tag_clk;
    symbol_tag_t tag_line [TAG_DELAY];

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (!rst_n || slot_phase == 4'd12),
        .test_mode (test_mode),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TAG_DELAY; i++) begin
                tag_line[i] <= '0;
            end
        end else begin
            tag_line[0] <= word_tag;
            for (int i = 1; i < TAG_DELAY; i++) begin
                tag_line[i] <= tag_line[i - 1];
            end
        end
    end

    assign eq_tag = tag_line[TAG_DELAY - 1];

    // Check that empty words carry zero samples, as the lines rely on it
    empty_word_zero: assert property (@(posedge clk) word_tag.valid || (word_a == '0 && word_b == '0));

    // Signals between the lanes and the recursion
    logic update_due;
    logic [11:0] error;
    logic [11:0] error_negated;
    logic [3:0] step_a;
    logic [3:0] step_b;
    logic [3:0] step_feedback;
    logic [7:0] fed_back;
    logic [LANES-1:0][31:0] lane_sums;
    logic [LANES-1:0][19:0] coef_values;

    // Feed-forward lanes, two per branch
    for (genvar l = 0; l < 4; l++) begin : g_feedforward
        localparam bit SECOND = (l % 2) == 1;
        localparam int LENGTH = SECOND ? 14 : 12;

        logic [1:0][9:0] line_in;
        logic [1:0][9:0] head_in;
        logic [3:0] step;
        logic [LENGTH-1:0][9:0] segment;
        logic [28:0] lane_sum;

        if (SECOND) begin : g_second
            assign line_in = g_feedforward[l - 1].segment[11:10];
            assign head_in = '0;
        end else if (l == 0) begin : g_branch_a
            assign line_in = {word_a[9:0], word_a[19:10]};
            assign head_in = g_feedforward[l + 1].segment[1:0];
        end else begin : g_branch_b
            assign line_in = {word_b[9:0], word_b[19:10]};
            assign head_in = g_feedforward[l + 1].segment[1:0];
        end

        if (l < 2) begin : g_step_a
            assign step = step_a;
        end else begin : g_step_b
            assign step = step_b;
        end

        mac_lane #(
            .FEEDBACK   (1'b0),
            .TAPS       (12),
            .LENGTH     (LENGTH),
            .CURSOR     (SECOND ? -1 : 9),
            .MEAN_ENTRY (1'b0)
        ) u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_mode  (test_mode),
            .slot_phase (slot_phase),
            .line_in    (line_in),
            .head_in    (head_in),
            .post_use   (1'b0),
            .post_mean  (10'd0),
            .update_due (update_due),
            .error      (error),
            .step       (step),
            .segment    (segment),
            .lane_sum   (lane_sum),
            .coef_value (coef_values[l])
        );

        assign lane_sums[l] = 32'($signed(lane_sum));
    end

    // Feedback lanes from tap 2
    for (genvar l = 4; l < LANES; l++) begin : g_feedback
        localparam int BASE = 2 + 12 * (l - 4);
        localparam bit LAST = l == LANES - 1;
        localparam int TAPS = LAST ? FEEDBACK_TAPS - BASE + 1 : 12;
        localparam int LENGTH = !LAST ? 12 : (TAPS >= 10 ? TAPS + 1 : TAPS + 2);

        logic [0:0][7:0] line_in;
        logic [0:0][7:0] head_in;
        logic [LENGTH-1:0][7:0] segment;
        logic [27:0] lane_sum;

        if (l == 4) begin : g_first
            assign line_in = fed_back;
        end else begin : g_next
            assign line_in = g_feedback[l - 1].segment[11];
        end

        if (LAST) begin : g_last
            assign head_in = '0;
        end else begin : g_inner
            assign head_in = g_feedback[l + 1].segment[0];
        end

        mac_lane #(
            .FEEDBACK   (1'b1),
            .TAPS       (TAPS),
            .LENGTH     (LENGTH),
            .CURSOR     (-1),
            .MEAN_ENTRY (l == 6)
        ) u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_mode  (test_mode),
            .slot_phase (slot_phase),
            .line_in    (line_in),
            .head_in    (head_in),
            .post_use   (post_use),
            .post_mean  (post_mean),
            .update_due (update_due),
            .error      (error_negated),
            .step       (step_feedback),
            .segment    (segment),
            .lane_sum   (lane_sum),
            .coef_value (coef_values[l])
        );

        assign lane_sums[l] = 32'($signed(lane_sum));
    end

    // Add the lanes
    logic [31:0] lane_total;

    lane_sum #(
        .LANES (LANES)
    ) u_sum (
        .clk       (clk),
        .rst_n     (rst_n),
        .lane_sums (lane_sums),
        .total     (lane_total)
    );

    // Recursion, tap 1 and adaptation control
    logic [19:0] first_coef;

    feedback_loop u_loop (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .slot_phase      (slot_phase),
        .lane_total      (lane_total),
        .symbol_valid    (eq_tag.valid),
        .symbol_sync     (eq_tag.sync),
        .symbol_position (eq_tag.position),
        .settings        (settings),
        .first_operand   (g_feedback[4].segment[1]),
        .eq_strobe       (eq_strobe),
        .eq_y            (eq_y),
        .fed_back        (fed_back),
        .update_due      (update_due),
        .error           (error),
        .error_negated   (error_negated),
        .step_a          (step_a),
        .step_b          (step_b),
        .step_feedback   (step_feedback),
        .error_power     (error_power),
        .first_coef      (first_coef)
    );

    // Find the lane whose mux passes the indexed tap in this cycle. Lane l passes
    // index 12 l + 11 - phase, one more in the feedback lanes since index 48 is tap 1.
    logic [8:0] index_phase;
    logic [LANES-1:0] lane_hit;
    logic first_hit;
    logic [19:0] snapshot_next;

    assign index_phase = {1'b0, coef_index} + {5'd0, slot_phase};
    assign first_hit = coef_index == 8'd48;

    always_comb begin
        snapshot_next = first_hit ? first_coef : 20'd0;
        for (int l = 0; l < LANES; l++) begin
            lane_hit[l] = slot_phase != 4'd12 && index_phase == 9'(12 * l + (l < 4 ? 11 : 12));
            snapshot_next |= lane_hit[l] ? coef_values[l] : 20'd0;
        end
    end

    // Capture the coefficient snapshot
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (!rst_n || first_hit || lane_hit != '0),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_snapshot <= '0;
        end else begin
            coef_snapshot <= snapshot_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_ready <= 1'b0;
        end else if (coef_index_write) begin
            coef_ready <= 1'b0;
        end else if (first_hit || lane_hit != '0) begin
            coef_ready <= 1'b1;
        end
    end

endmodule
