// Equalizer recursion

module feedback_loop
    import vauxite_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic [3:0]          slot_phase,
    input  logic [31:0]         lane_total,
    input  logic                symbol_valid,
    input  logic                symbol_sync,
    input  logic [9:0]          symbol_position,
    input  equalizer_settings_t settings,
    input  logic [7:0]          first_operand,
    output logic                eq_strobe,
    output logic [11:0]         eq_y,
    output logic [7:0]          fed_back,
    output logic                update_due,
    output logic [11:0]         error,
    output logic [11:0]         error_negated,
    output logic [3:0]          step_a,
    output logic [3:0]          step_b,
    output logic [3:0]          step_feedback,
    output logic [23:0]         error_power,
    output logic [19:0]         first_coef
);

    localparam logic signed [21:0] COEF_MAX = 524287;
    localparam logic signed [21:0] COEF_MIN = -524288;

    // Close the sum with tap 1 and round
    logic signed [24:0] first_product;
    logic signed [18:0] scaled;
    logic [11:0] y_next;

    assign scaled = 19'(($signed(lane_total) - 32'(first_product) + 32'sd4096) >>> 13);

    always_comb begin
        if (scaled > 19'sd2047) begin
            y_next = 12'h7ff;
        end else if (scaled < -19'sd2048) begin
            y_next = 12'h800;
        end else begin
            y_next = scaled[11:0];
        end
    end

    // Register the output, gate open during reset as in the lanes
    logic output_clk;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (!rst_n || slot_phase == 4'd3),
        .test_mode (test_mode),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_y <= '0;
        end else begin
            eq_y <= y_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_strobe <= 1'b0;
        end else begin
            eq_strobe <= slot_phase == 4'd3;
        end
    end

    // Copy the settings at empty slots and segment starts
    logic copy_clk;
    logic copy_adapt;
    logic [3:0] copy_slope;

    // Threshold copy is kept for the reliability gate of the next revision
    (* keep *) logic [5:0] copy_threshold;

    clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (!rst_n || (slot_phase == 4'd3 && (!symbol_valid || symbol_position == 10'd0))),
        .test_mode (test_mode),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_adapt <= 1'b0;
            step_a <= '0;
            step_b <= '0;
            step_feedback <= '0;
            copy_slope <= '0;
            copy_threshold <= '0;
        end else begin
            copy_adapt <= settings.adapt;
            step_a <= settings.step_a;
            step_b <= settings.step_b;
            step_feedback <= settings.step_feedback;
            copy_slope <= settings.slope;
            copy_threshold <= settings.threshold;
        end
    end

    // Map to the soft mean
    logic [7:0] mean;
    logic [5:0] reliability;

    soft_mapper u_mapper (
        .clk           (clk),
        .rst_n         (rst_n),
        .y             (eq_y),
        .sync          (symbol_valid & symbol_sync),
        .sync_position (symbol_position[1:0]),
        .slope         (copy_slope),
        .mean          (mean),
        .reliability   (reliability)
    );

    // Hold stage, kept free of logic for the reliability gate of the next revision
    logic hold_clk;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (!rst_n || slot_phase == 4'd6),
        .test_mode (test_mode),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            fed_back <= '0;
        end else begin
            fed_back <= mean;
        end
    end

    // Form the error against the soft mean
    logic signed [12:0] error_raw;

    assign error_raw = 13'(signed'({mean, 2'b00})) - 13'(signed'(eq_y));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else if (error_raw > 13'sd2047) begin
            error <= 12'd2047;
        end else if (error_raw < -13'sd2047) begin
            error <= -12'd2047;
        end else begin
            error <= error_raw[11:0];
        end
    end

    // Multiply tap 1 in two halves of the fed-back value
    logic signed [19:0] first_high_next;
    logic signed [19:0] first_low_next;
    logic [19:0] first_high;
    logic [19:0] first_low;

    assign first_high_next = $signed(first_coef[19:4]) * $signed(fed_back[7:4]);
    assign first_low_next = $signed(first_coef[19:4]) * $signed({1'b0, fed_back[3:0]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_high <= '0;
            first_low <= '0;
        end else begin
            first_high <= first_high_next;
            first_low <= first_low_next;
        end
    end

    // Capture the product in phase 8, from the halves of phase 7, which still hold
    // the value of tap 1 from before its update
    logic product_clk;

    clock_gate u_product_gate (
        .clk       (clk),
        .enable    (!rst_n || slot_phase == 4'd8),
        .test_mode (test_mode),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_product <= '0;
        end else begin
            first_product <= (25'($signed(first_high)) <<< 5) + (25'($signed(first_low)) <<< 1);
        end
    end

    // Hand the error to the lanes, negated for the feedback taps
    assign error_negated = -error;

    // Hold the update flag and the error and step of tap 1 for the next sweep.
    // The last tap of a sweep is written back in phase 12, so they change only at
    // the end of the slot.
    logic apply_clk;
    logic [11:0] first_error;
    logic [3:0] first_step;

    clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (!rst_n || slot_phase == 4'd12),
        .test_mode (test_mode),
        .gated_clk (apply_clk)
    );

    always_ff @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_due <= 1'b0;
            first_error <= '0;
            first_step <= '0;
        end else begin
            update_due <= symbol_valid & copy_adapt;
            first_error <= error_negated;
            first_step <= step_feedback;
        end
    end

    // Prepare the update of tap 1
    logic signed [19:0] first_error_product;
    logic [20:0] first_update_product;
    logic [20:0] first_delta;
    logic first_round;

    assign first_error_product = $signed(first_error) * $signed(first_operand);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_update_product <= '0;
            first_delta <= '0;
            first_round <= 1'b0;
        end else begin
            first_update_product <= {first_error_product, 1'b0};
            {first_delta, first_round} <= $signed({first_update_product, 1'b0}) >>> first_step;
        end
    end

    // Update tap 1 in the cycle that multiplies it
    logic signed [21:0] first_sum;
    logic first_clamp;
    logic first_clk;

    assign first_sum = 22'($signed(first_coef)) + 22'($signed(first_delta)) + 22'(first_round);
    assign first_clamp = (first_sum > COEF_MAX) || (first_sum < COEF_MIN);

    clock_gate u_first_gate (
        .clk       (clk),
        .enable    (!rst_n || (update_due && slot_phase == 4'd7)),
        .test_mode (test_mode),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_coef <= '0;
        end else if (first_sum > COEF_MAX) begin
            first_coef <= 20'h7ffff;
        end else if (first_sum < COEF_MIN) begin
            first_coef <= 20'h80000;
        end else begin
            first_coef <= first_sum[19:0];
        end
    end

    // Flag saturation for the status flag of the next revision
    (* keep *) logic first_saturation;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_saturation <= 1'b0;
        end else begin
            first_saturation <= update_due && slot_phase == 4'd7 && first_clamp;
        end
    end

    // Square the error in two halves
    logic signed [17:0] square_high_next;
    logic signed [17:0] square_low_next;
    logic [17:0] square_high;
    logic [17:0] square_low;
    logic [17:0] square;

    assign square_high_next = $signed(error) * $signed(error[11:6]);
    assign square_low_next = $signed(error) * $signed({1'b0, error[5:0]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_high <= '0;
            square_low <= '0;
            square <= '0;
        end else begin
            square_high <= square_high_next;
            square_low <= square_low_next;
            square <= 18'(((24'($signed(square_high)) <<< 6) + 24'($signed(square_low))) >>> 4);
        end
    end

    // Smooth the error power over valid symbols
    logic [24:0] power_sum;
    logic power_clk;

    assign power_sum = {1'b0, error_power} - {7'd0, error_power[23:6]} + {7'd0, square};

    clock_gate u_power_gate (
        .clk       (clk),
        .enable    (!rst_n || (symbol_valid && slot_phase == 4'd9)),
        .test_mode (test_mode),
        .gated_clk (power_clk)
    );

    always_ff @(posedge power_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_power <= '0;
        end else if (power_sum[24]) begin
            error_power <= 24'hffffff;
        end else begin
            error_power <= power_sum[23:0];
        end
    end

endmodule
