// Trellis add-compare-select

module decoder_acs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  slot_phase,
    input  logic        step_enable,
    input  logic [7:0]  soft_input,
    input  logic [3:0]  decoder,
    output logic [3:0]  survivor_select,
    output logic [3:0]  survivor_z2,
    output logic [23:0] reliability,
    input  logic [3:0]  query_decoder,
    output logic [1:0]  query_best_state
);

    // Phases that write the stepping decoder's state
    localparam logic [3:0] BEST_PHASE = 4'd7;
    localparam logic [3:0] METRIC_PHASE = 4'd8;

    // Every state is two steps from the best one and the branch metrics of one
    // symbol differ by at most 48, so a normalized metric never exceeds 96 and
    // a candidate 216. The metrics are held in 7 bits, and the specification's
    // clamp at 1023 never acts.
    logic [3:0][6:0] path_metric [12];
    logic [1:0] best_state [12];

    logic [6:0] branch_metric [4];
    logic [3:0] coset_z2;
    logic [4:0] parity_half [4];
    logic [3:0][6:0] old_metric;

    logic [7:0]  new_metric [4];
    logic signed [8:0] metric_difference [4];
    logic [11:0] stepping;

    logic [7:0]  minimum_metric;

    // Stage 1: branch metrics and old path metrics
    // The input, decoder and path metrics hold from phase 5 to phase 8, so
    // the pipeline registers load every cycle and settle within the slot.
    for (genvar c = 0; c < 4; c++) begin : g_coset
        localparam logic signed [8:0] MIDPOINT = 9'(16 * c - 24);
        logic signed [8:0] offset;
        logic [7:0] magnitude;
        logic signed [8:0] from_level;

        // Measure from the midpoint between the coset's two levels
        assign offset = $signed({soft_input[7], soft_input}) - MIDPOINT;
        assign magnitude = offset[8] ? 8'(-offset) : offset[7:0];
        assign from_level = $signed({1'b0, magnitude}) - 9'sd32;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                branch_metric[c] <= '0;
                coset_z2[c] <= 1'b0;
                parity_half[c] <= '0;
            end else begin
                branch_metric[c] <= from_level[8] ? 7'(-from_level) : from_level[6:0];
                coset_z2[c] <= !offset[8] && offset != 9'sd0;
                parity_half[c] <= magnitude > 8'd16 ? 5'd16 : magnitude[4:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_metric <= '0;
        end else begin
            old_metric <= path_metric[decoder];
        end
    end

    // Stage 2: add, compare, select per next state S' = 2 * s1' + s0'.
    // Predecessor j is 2 * j + s1', reached with x1 = s0' xor j, so its coset is 2 * x1 + s1'.
    for (genvar s = 0; s < 4; s++) begin : g_state
        localparam int PREDECESSOR_0 = s / 2;
        localparam int PREDECESSOR_1 = 2 + s / 2;
        localparam int COSET_0 = 2 * (s % 2) + s / 2;
        localparam int COSET_1 = 2 * (1 - s % 2) + s / 2;
        logic [7:0] candidate_0;
        logic [7:0] candidate_1;
        logic signed [8:0] difference;
        logic       take_1;

        assign candidate_0 = 8'(old_metric[PREDECESSOR_0]) + 8'(branch_metric[COSET_0]);
        assign candidate_1 = 8'(old_metric[PREDECESSOR_1]) + 8'(branch_metric[COSET_1]);
        assign difference = $signed(9'(old_metric[PREDECESSOR_1]) + 9'(branch_metric[COSET_1])
                                  - 9'(old_metric[PREDECESSOR_0]) - 9'(branch_metric[COSET_0]));
        assign take_1 = difference[8];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                new_metric[s] <= '0;
                survivor_select[s] <= 1'b0;
                survivor_z2[s] <= 1'b0;
                metric_difference[s] <= '0;
            end else begin
                new_metric[s] <= take_1 ? candidate_1 : candidate_0;
                survivor_select[s] <= take_1;
                survivor_z2[s] <= take_1 ? coset_z2[COSET_1] : coset_z2[COSET_0];
                metric_difference[s] <= difference;
            end
        end

        // Stage 3: reliability, kept only up to 32
        logic [8:0] distance;
        logic [5:0] metric_gap;
        logic [5:0] parity_bound;

        assign distance = metric_difference[s][8] ? 9'(-metric_difference[s]) : metric_difference[s];
        assign metric_gap = distance > 9'd32 ? 6'd32 : distance[5:0];
        assign parity_bound = {survivor_select[s] ? parity_half[COSET_1] : parity_half[COSET_0], 1'b0};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reliability[6 * s +: 6] <= '0;
            end else begin
                reliability[6 * s +: 6] <= metric_gap < parity_bound ? metric_gap : parity_bound;
            end
        end
    end

    // Stage 3: smallest new metric, lowest state on a tie
    logic        low_pick;
    logic        high_pick;
    logic [7:0]  low_minimum;
    logic [7:0]  high_minimum;
    logic        upper_pick;

    assign low_pick = new_metric[1] < new_metric[0];
    assign high_pick = new_metric[3] < new_metric[2];
    assign low_minimum = low_pick ? new_metric[1] : new_metric[0];
    assign high_minimum = high_pick ? new_metric[3] : new_metric[2];
    assign upper_pick = high_minimum < low_minimum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minimum_metric <= '0;
        end else begin
            minimum_metric <= upper_pick ? high_minimum : low_minimum;
        end
    end

    // Store best state and normalized metrics of the stepping decoder
    logic [3:0][6:0] normalized_metric;

    for (genvar s = 0; s < 4; s++) begin : g_normalize
        logic [7:0] normalized;
        assign normalized = new_metric[s] - minimum_metric;
        assign normalized_metric[s] = normalized[6:0];

        metric_bound: assert property (@(posedge clk) disable iff (!rst_n) !(step_enable && slot_phase == METRIC_PHASE) || normalized <= 8'd96);
    end

    for (genvar k = 0; k < 12; k++) begin : g_decoder
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stepping[k] <= 1'b0;
            end else begin
                stepping[k] <= step_enable && decoder == 4'(k);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                best_state[k] <= '0;
            end else if (stepping[k] && slot_phase == BEST_PHASE) begin
                best_state[k] <= upper_pick ? {1'b1, high_pick} : {1'b0, low_pick};
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                path_metric[k] <= '0;
            end else if (stepping[k] && slot_phase == METRIC_PHASE) begin
                path_metric[k] <= normalized_metric;
            end
        end
    end

    assign query_best_state = best_state[query_decoder];

endmodule
