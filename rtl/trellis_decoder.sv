// Trellis decoder

module trellis_decoder
    import vauxite_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  slot_phase,
    input  logic        eq_strobe,
    input  logic [11:0] eq_y,
    input  symbol_tag_t eq_tag,
    output logic        post_use,
    output logic [7:0]  post_mean,
    output logic        decision_strobe,
    output logic [1:0]  decision_bits,
    output symbol_tag_t decision_tag
);

    // Slot schedule, the strobe being phase 4
    localparam logic [3:0] STROBE_PHASE = 4'd4;
    localparam logic [3:0] STEP_PHASE = 4'd5;
    localparam logic [3:0] RING_WRITE_PHASE = 4'd6;
    localparam logic [3:0] SURVIVOR_WRITE_PHASE = 4'd7;
    localparam logic [3:0] RELIABILITY_WRITE_PHASE = 4'd8;
    localparam logic [3:0] MEAN_PHASE = 4'd8;
    localparam logic [3:0] DECISION_PHASE = 4'd9;
    localparam logic [3:0] RELIABILITY_READ_PHASE = 4'd11;
    localparam logic [3:0] POST_PHASE = 4'd0;
    localparam logic [3:0] OUTPUT_PHASE = 4'd8;

    // What the soft-input ring keeps of each equalizer output
    typedef struct packed {
        logic       emit;
        logic       data;
        logic       sync;
        logic       field;
        logic [3:0] decoder;
        logic [5:0] step;
    } ring_entry_t;

    logic       present;
    logic [8:0] output_count;
    logic       history_24;
    logic       history_288;
    logic [7:0] soft_input;
    logic       symbol_emit;
    logic       symbol_data;
    logic       symbol_sync;
    logic       symbol_field;
    logic [3:0] symbol_decoder;
    logic [5:0] next_step;
    logic [5:0] step_number;
    logic [3:0] survivor_lanes;
    logic [5:0] latest_step [12];

    // Capture the equalizer output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 1'b0;
        end else if (slot_phase == STROBE_PHASE) begin
            present <= eq_strobe;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_input <= '0;
            symbol_emit <= 1'b0;
            symbol_data <= 1'b0;
            symbol_sync <= 1'b0;
            symbol_field <= 1'b0;
            symbol_decoder <= '0;
        end else if (eq_strobe) begin
            soft_input <= eq_y[11] == eq_y[10] ? eq_y[10:3] : {eq_y[11], {7{!eq_y[11]}}};
            symbol_emit <= eq_tag.valid && eq_tag.locked;
            symbol_data <= eq_tag.data;
            symbol_sync <= eq_tag.sync;
            symbol_field <= eq_tag.field;
            symbol_decoder <= eq_tag.decoder;
        end
    end

    // Count outputs and note how far back the ring holds them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_count <= '0;
            history_24 <= 1'b0;
            history_288 <= 1'b0;
        end else if (eq_strobe) begin
            output_count <= output_count + 9'd1;
            if (output_count == 9'd24) begin
                history_24 <= 1'b1;
            end
            if (output_count == 9'd288) begin
                history_288 <= 1'b1;
            end
        end
    end

    // Number the steps of each decoder
    assign next_step = latest_step[symbol_decoder] + 6'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_number <= '0;
            survivor_lanes <= '0;
        end else if (slot_phase == STEP_PHASE) begin
            step_number <= next_step;
            survivor_lanes <= 4'b0001 << next_step[1:0];
        end
    end

    for (genvar k = 0; k < 12; k++) begin : g_step
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                latest_step[k] <= '0;
            end else if (slot_phase == STEP_PHASE && present && symbol_data && symbol_decoder == 4'(k)) begin
                latest_step[k] <= next_step;
            end
        end
    end

    // Add-compare-select
    logic [3:0]  survivor_select;
    logic [3:0]  survivor_z2;
    logic [23:0] reliability;
    logic [1:0]  request_best_state;
    ring_entry_t entry;

    decoder_acs u_acs (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_phase       (slot_phase),
        .step_enable      (present && symbol_data),
        .soft_input       (soft_input),
        .decoder          (symbol_decoder),
        .survivor_select  (survivor_select),
        .survivor_z2      (survivor_z2),
        .reliability      (reliability),
        .query_decoder    (entry.decoder),
        .query_best_state (request_best_state)
    );

    // Soft-input ring, even outputs in macro 0 and odd ones in macro 1
    logic [1:0]  ring_write_enable;
    logic [1:0]  ring_read_enable;
    logic [7:0]  ring_read_address;
    logic [15:0] ring_write_data;
    logic [15:0] ring_read_data_0;
    logic [15:0] ring_read_data_1;
    ring_entry_t ring_entry_0;
    ring_entry_t ring_entry_1;
    logic        ring_access;

    assign ring_access = slot_phase == RING_WRITE_PHASE - 4'd1 || slot_phase == RING_WRITE_PHASE;

    // Read 24 and then 288 outputs back, 12 and 144 words down the same macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_enable <= '0;
            ring_read_enable <= '0;
            ring_read_address <= '0;
        end else begin
            ring_write_enable[0] <= slot_phase == RING_WRITE_PHASE - 4'd1 && present && !output_count[0];
            ring_write_enable[1] <= slot_phase == RING_WRITE_PHASE - 4'd1 && present && output_count[0];
            ring_read_enable[0] <= ring_access && present && !output_count[0];
            ring_read_enable[1] <= ring_access && present && output_count[0];
            ring_read_address <= slot_phase == STEP_PHASE ? output_count[8:1] - 8'd12 : output_count[8:1] + 8'd112;
        end
    end

    assign ring_write_data = {2'b00, symbol_emit, symbol_data, symbol_sync, symbol_field, symbol_decoder, step_number};

    sram_2p_256x16 u_soft_input_0 (
        .clk           (clk),
        .write_enable  (ring_write_enable[0]),
        .write_address (output_count[8:1]),
        .write_data    (ring_write_data),
        .write_mask    (16'h3fff),
        .read_enable   (ring_read_enable[0]),
        .read_address  (ring_read_address),
        .read_data     (ring_read_data_0)
    );

    sram_2p_256x16 u_soft_input_1 (
        .clk           (clk),
        .write_enable  (ring_write_enable[1]),
        .write_address (output_count[8:1]),
        .write_data    (ring_write_data),
        .write_mask    (16'h3fff),
        .read_enable   (ring_read_enable[1]),
        .read_address  (ring_read_address),
        .read_data     (ring_read_data_1)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_entry_0 <= '0;
            ring_entry_1 <= '0;
        end else begin
            ring_entry_0 <= ring_read_data_0[13:0];
            ring_entry_1 <= ring_read_data_1[13:0];
        end
    end

    // Look up the symbol 24 back (phase 8) or 288 back (phase 9)
    logic [5:0] entry_latest;
    logic [5:0] steps_after;
    logic       mean_request;
    logic       decision_request;

    assign entry = output_count[0] ? ring_entry_1 : ring_entry_0;
    assign entry_latest = latest_step[entry.decoder];
    assign steps_after = entry_latest - entry.step;
    assign mean_request = present && history_24 && entry.data && (steps_after == 6'd1 || steps_after == 6'd2);
    assign decision_request = present && history_288 && entry.data;

    // Survivor memory, 4 steps a word and 16 words a decoder
    logic        survivor_write_enable;
    logic        survivor_read_enable;
    logic [7:0]  survivor_read_address;
    logic [31:0] survivor_read_data;
    logic        mean_valid;
    logic [1:0]  mean_state;
    logic [2:0]  mean_branch;
    logic [1:0]  decision_branch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_write_enable <= 1'b0;
        end else begin
            survivor_write_enable <= slot_phase == SURVIVOR_WRITE_PHASE - 4'd1 && present && symbol_data;
        end
    end

    sram_2p_256x32 u_survivor (
        .clk           (clk),
        .write_enable  (survivor_write_enable),
        .write_address ({symbol_decoder, step_number[5:2]}),
        .write_data    ({4{survivor_z2[3], survivor_select[3], survivor_z2[2], survivor_select[2],
                           survivor_z2[1], survivor_select[1], survivor_z2[0], survivor_select[0]}}),
        .write_mask    ({{8{survivor_lanes[3]}}, {8{survivor_lanes[2]}}, {8{survivor_lanes[1]}}, {8{survivor_lanes[0]}}}),
        .read_enable   (survivor_read_enable),
        .read_address  (survivor_read_address),
        .read_data     (survivor_read_data)
    );

    decoder_traceback u_traceback (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .slot_phase            (slot_phase),
        .request_decoder       (entry.decoder),
        .request_latest        (entry_latest),
        .request_step          (entry.step),
        .request_best_state    (request_best_state),
        .mean_request          (mean_request),
        .decision_request      (decision_request),
        .survivor_read_enable  (survivor_read_enable),
        .survivor_read_address (survivor_read_address),
        .survivor_read_data    (survivor_read_data),
        .mean_valid            (mean_valid),
        .mean_state            (mean_state),
        .mean_branch           (mean_branch),
        .decision_branch       (decision_branch)
    );

    // Reliability memory, one word a step and 16 steps a decoder
    logic        reliability_write_enable;
    logic        reliability_read_enable;
    logic [7:0]  reliability_read_address;
    logic [31:0] reliability_read_data;
    logic [5:0]  stored_reliability [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reliability_write_enable <= 1'b0;
            reliability_read_enable <= 1'b0;
        end else begin
            reliability_write_enable <= slot_phase == RELIABILITY_WRITE_PHASE - 4'd1 && present && symbol_data;
            reliability_read_enable <= slot_phase == RELIABILITY_READ_PHASE - 4'd1 && mean_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reliability_read_address <= '0;
        end else if (slot_phase == MEAN_PHASE) begin
            reliability_read_address <= {entry.decoder, entry.step[3:0]};
        end
    end

    sram_2p_256x32 u_reliability (
        .clk           (clk),
        .write_enable  (reliability_write_enable),
        .write_address ({symbol_decoder, step_number[3:0]}),
        .write_data    ({2'b00, reliability[23:18], 2'b00, reliability[17:12],
                         2'b00, reliability[11:6], 2'b00, reliability[5:0]}),
        .write_mask    (32'h3f3f3f3f),
        .read_enable   (reliability_read_enable),
        .read_address  (reliability_read_address),
        .read_data     (reliability_read_data)
    );

    for (genvar s = 0; s < 4; s++) begin : g_reliability
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stored_reliability[s] <= '0;
            end else begin
                stored_reliability[s] <= reliability_read_data[8 * s +: 6];
            end
        end
    end

    // Posterior mean, level times reliability over 2
    logic signed [4:0]  mean_level;
    logic signed [6:0]  mean_weight;
    logic signed [8:0]  mean_product;

    assign mean_level = $signed({1'b0, mean_branch, 1'b1}) - 5'sd8;
    assign mean_weight = $signed({1'b0, stored_reliability[mean_state]});
    assign mean_product = 9'(mean_level * mean_weight);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_use <= 1'b0;
            post_mean <= '0;
        end else if (slot_phase == POST_PHASE) begin
            post_use <= mean_valid;
            post_mean <= mean_product[8:1];
        end
    end

    // Hold the decided symbol's tag until its output
    logic       decision_emit;
    logic       decision_data;
    logic       decision_sync;
    logic       decision_field;
    logic [3:0] decision_decoder;
    logic [11:0] decided_z2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_emit <= 1'b0;
            decision_data <= 1'b0;
            decision_sync <= 1'b0;
            decision_field <= 1'b0;
            decision_decoder <= '0;
        end else if (slot_phase == DECISION_PHASE) begin
            decision_emit <= present && history_288 && entry.emit;
            decision_data <= entry.data;
            decision_sync <= entry.sync;
            decision_field <= entry.field;
            decision_decoder <= entry.decoder;
        end
    end

    // Undo the precoder and hand over the decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_strobe <= 1'b0;
            decision_bits <= '0;
        end else begin
            decision_strobe <= slot_phase == OUTPUT_PHASE && decision_emit;
            if (slot_phase == OUTPUT_PHASE) begin
                decision_bits <= decision_data ? {decision_branch[1] ^ decided_z2[decision_decoder], decision_branch[0]} : 2'b00;
            end
        end
    end

    for (genvar k = 0; k < 12; k++) begin : g_precoder
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                decided_z2[k] <= 1'b0;
            end else if (slot_phase == OUTPUT_PHASE && decision_emit && decision_data && decision_decoder == 4'(k)) begin
                decided_z2[k] <= decision_branch[1];
            end
        end
    end

    assign decision_tag.valid = decision_emit;
    assign decision_tag.locked = decision_emit;
    assign decision_tag.sync = decision_sync;
    assign decision_tag.field = decision_field;
    assign decision_tag.data = decision_data;
    assign decision_tag.position = '0;
    assign decision_tag.decoder = decision_decoder;

    // Check the strobe phase
    strobe_phase: assert property (@(posedge clk) disable iff (!rst_n) !eq_strobe || slot_phase == STROBE_PHASE);

endmodule
