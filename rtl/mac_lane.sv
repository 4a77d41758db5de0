// Equalizer multiply-accumulate lane

module mac_lane #(
    parameter bit FEEDBACK = 1'b0,
    parameter int TAPS = 12,
    parameter int LENGTH = 12,
    parameter int CURSOR = -1,
    parameter bit MEAN_ENTRY = 1'b0,
    localparam int SHIFT = FEEDBACK ? 1 : 2,
    localparam int WIDTH = FEEDBACK ? 8 : 10,
    localparam int SUM_WIDTH = FEEDBACK ? 28 : 29
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,
    input  logic [3:0]                   slot_phase,
    input  logic [SHIFT-1:0][WIDTH-1:0]  line_in,
    input  logic [SHIFT-1:0][WIDTH-1:0]  head_in,
    input  logic                         post_use,
    input  logic [WIDTH-1:0]             post_mean,
    input  logic                         update_due,
    input  logic [11:0]                  error,
    input  logic [3:0]                   step,
    output logic [LENGTH-1:0][WIDTH-1:0] segment,
    output logic [SUM_WIDTH-1:0]         lane_sum,
    output logic [19:0]                  coef_value
);

    localparam int PRODUCT_WIDTH = 16 + WIDTH;
    localparam int DELTA_WIDTH = 12 + WIDTH + (FEEDBACK ? 1 : 0);

    // Decode the slot phase in every lane. The copies are kept apart so that
    // synthesis does not merge them into one register that drives the whole array.
    logic [12:0] phase_now;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_now <= 13'd1;
        end else if (slot_phase == 4'd12) begin
            phase_now <= 13'd1;
        end else begin
            phase_now <= 13'(13'd2 << slot_phase);
        end
    end

    // Shift the line segment at the end of the slot. Every gate in this unit is also
    // open during reset, because a reset that is low from power-up has no edge that
    // would load the gated registers in simulation.
    logic line_clk;

    clock_gate u_line_gate (
        .clk       (clk),
        .enable    (!rst_n || phase_now[12]),
        .test_mode (test_mode),
        .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= '0;
        end else begin
            for (int i = 0; i < SHIFT; i++) begin
                segment[i] <= line_in[i];
            end
            for (int i = SHIFT; i < LENGTH; i++) begin
                segment[i] <= segment[i - SHIFT];
            end
            if (MEAN_ENTRY) begin
                // Position 27 takes the decoder's mean
                segment[1] <= post_use ? post_mean : segment[0];
            end
        end
    end

    // Keep the mapper value that the first tap used, because the decoder overwrites it
    logic [WIDTH-1:0] kept_value;

    if (MEAN_ENTRY) begin : g_keep
        logic [WIDTH-1:0] entry_value;

        always_ff @(posedge line_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_value <= '0;
                kept_value <= '0;
            end else begin
                entry_value <= segment[0];
                kept_value <= entry_value;
            end
        end
    end else begin : g_no_keep
        assign kept_value = '0;
    end

    // Coefficient registers, each behind its own gate. A tap read in cycle c is
    // written back at the end of cycle c + 1, from the registered mux output.
    logic [19:0] coef [TAPS];
    logic [19:0] coef_next;

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
        logic tap_clk;
        logic [19:0] value;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (!rst_n || (update_due && phase_now[12 - i])),
            .test_mode (test_mode),
            .gated_clk (tap_clk)
        );

        always_ff @(posedge tap_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= (i == CURSOR) ? 20'd131072 : 20'd0;
            end else begin
                value <= coef_next;
            end
        end

        assign coef[i] = value;
    end

    // Select the tap of this cycle, highest tap first
    logic [WIDTH-1:0] tap_data;

    always_comb begin
        coef_value = '0;
        tap_data = '0;
        for (int i = 0; i < TAPS; i++) begin
            coef_value |= phase_now[11 - i] ? coef[i] : 20'd0;
            tap_data |= phase_now[11 - i] ? segment[i] : '0;
        end
    end

    // Register the tap for the multiplier and the update
    logic [19:0] tap_coef;
    logic [WIDTH-1:0] tap_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_coef <= '0;
            tap_value <= '0;
        end else begin
            tap_coef <= coef_value;
            tap_value <= tap_data;
        end
    end

    // Line position of the update operand for the tap of cycle c, selected two
    // cycles ahead. Cycles 0 and 1 select in the previous slot, before the line shift.
    function automatic int operand_position(int c);
        return 11 - c + (c < 2 ? SHIFT : 2 * SHIFT);
    endfunction

    // Select the update operand
    logic [WIDTH-1:0] operand_next;

    always_comb begin
        operand_next = '0;
        for (int c = 12 - TAPS; c < 12; c++) begin
            if (MEAN_ENTRY && c == 11) begin
                operand_next |= phase_now[9] ? kept_value : '0;
            end else if (operand_position(c) < LENGTH) begin
                operand_next |= phase_now[(c + 11) % 13] ? segment[operand_position(c)] : '0;
            end else begin
                operand_next |= phase_now[(c + 11) % 13] ? head_in[operand_position(c) - LENGTH] : '0;
            end
        end
    end

    // Take local copies of the error and the step for the next sweep
    logic error_clk;
    logic [11:0] lane_error;
    logic [3:0] lane_step;

    clock_gate u_error_gate (
        .clk       (clk),
        .enable    (!rst_n || phase_now[11]),
        .test_mode (test_mode),
        .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_error <= '0;
            lane_step <= '0;
        end else begin
            lane_error <= error;
            lane_step <= step;
        end
    end

    // Update pipeline
    logic [WIDTH-1:0] operand;
    logic signed [11+WIDTH:0] error_product;
    logic [DELTA_WIDTH-1:0] update_product;
    logic [DELTA_WIDTH-1:0] update_delta;
    logic update_round;

    assign error_product = $signed(lane_error) * $signed(operand);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
            update_product <= '0;
            update_delta <= '0;
            update_round <= 1'b0;
        end else begin
            operand <= operand_next;
            update_product <= DELTA_WIDTH'(error_product) << (FEEDBACK ? 1 : 0);
            {update_delta, update_round} <= $signed({update_product, 1'b0}) >>> lane_step;
        end
    end

    // Apply the update rounded to nearest, with saturation
    localparam logic signed [DELTA_WIDTH:0] COEF_MAX = 524287;
    localparam logic signed [DELTA_WIDTH:0] COEF_MIN = -524288;

    logic signed [DELTA_WIDTH:0] update_sum;
    logic update_clamp;

    always_comb begin
        update_sum = (DELTA_WIDTH + 1)'($signed(tap_coef)) + (DELTA_WIDTH + 1)'($signed(update_delta))
                   + (DELTA_WIDTH + 1)'(update_round);
        update_clamp = (update_sum > COEF_MAX) || (update_sum < COEF_MIN);
        if (update_sum > COEF_MAX) begin
            coef_next = 20'h7ffff;
        end else if (update_sum < COEF_MIN) begin
            coef_next = 20'h80000;
        end else begin
            coef_next = update_sum[19:0];
        end
    end

    // Flag saturation for the status flag of the next revision
    (* keep *) logic saturation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturation <= 1'b0;
        end else begin
            saturation <= update_due & (|phase_now[12:13 - TAPS]) & update_clamp;
        end
    end

    // Multiply the tap
    logic signed [PRODUCT_WIDTH-1:0] product_next;
    logic [PRODUCT_WIDTH-1:0] product;

    assign product_next = $signed(tap_coef[19:4]) * $signed(tap_value);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= product_next;
        end
    end

    // Accumulate the lane sum, feedback taps subtracted
    logic sum_restart;
    logic [SUM_WIDTH-1:0] sum_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_restart <= 1'b0;
        end else begin
            sum_restart <= phase_now[1];
        end
    end

    assign sum_base = sum_restart ? '0 : lane_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sum <= '0;
        end else if (FEEDBACK) begin
            lane_sum <= sum_base - (SUM_WIDTH'($signed(product)) <<< 1);
        end else begin
            lane_sum <= sum_base + SUM_WIDTH'($signed(product));
        end
    end

endmodule
