// Survivor traceback

module decoder_traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  slot_phase,
    input  logic [3:0]  request_decoder,
    input  logic [5:0]  request_latest,
    input  logic [5:0]  request_step,
    input  logic [1:0]  request_best_state,
    input  logic        mean_request,
    input  logic        decision_request,
    output logic        survivor_read_enable,
    output logic [7:0]  survivor_read_address,
    input  logic [31:0] survivor_read_data,
    output logic        mean_valid,
    output logic [1:0]  mean_state,
    output logic [2:0]  mean_branch,
    output logic [1:0]  decision_branch
);

    // Requests arrive in phases 8 and 9. The mean reads in phases 9 and 10
    // and traces in 11 and 12, the decision reads from phase 11 and traces
    // word r of its up to 8 words in phase r of the next slot.
    localparam logic [3:0] MEAN_PHASE = 4'd8;
    localparam logic [3:0] DECISION_PHASE = 4'd9;
    localparam logic [3:0] DECISION_READ_PHASE = 4'd10;
    localparam logic [3:0] MEAN_FIRST_PHASE = 4'd11;
    localparam logic [3:0] DECISION_LAST_PHASE = 4'd7;
    localparam logic [3:0] LAST_PHASE = 4'd12;

    logic [2:0] request_span;

    logic [1:0] mean_top_offset;
    logic [1:0] mean_bottom_offset;
    logic       mean_span;
    logic [1:0] mean_best_state;

    logic       decision_valid;
    logic [7:0] decision_address;
    logic [1:0] decision_top_offset;
    logic [1:0] decision_bottom_offset;
    logic [2:0] decision_span;
    logic [1:0] decision_best_state;

    logic [2:0]  reads_left;
    logic [31:0] survivor_word;
    logic [1:0]  trace_state;

    // Count the survivor words between the latest step and the traced one
    assign request_span = 3'(request_latest[5:2] - request_step[5:2]);

    // Register the requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_valid <= 1'b0;
            mean_top_offset <= '0;
            mean_bottom_offset <= '0;
            mean_span <= 1'b0;
            mean_best_state <= '0;
        end else if (slot_phase == MEAN_PHASE) begin
            mean_valid <= mean_request;
            mean_top_offset <= request_latest[1:0];
            mean_bottom_offset <= request_step[1:0];
            mean_span <= request_span[0];
            mean_best_state <= request_best_state;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_address <= '0;
            decision_top_offset <= '0;
            decision_bottom_offset <= '0;
            decision_span <= '0;
            decision_best_state <= '0;
        end else if (slot_phase == DECISION_PHASE) begin
            decision_valid <= decision_request;
            decision_address <= {request_decoder, request_latest[5:2]};
            decision_top_offset <= request_latest[1:0];
            decision_bottom_offset <= request_step[1:0];
            decision_span <= request_span;
            decision_best_state <= request_best_state;
        end
    end

    // Read survivor words from the latest step down
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_read_enable <= 1'b0;
            survivor_read_address <= '0;
            reads_left <= '0;
        end else if (slot_phase == MEAN_PHASE) begin
            survivor_read_enable <= mean_request;
            survivor_read_address <= {request_decoder, request_latest[5:2]};
            reads_left <= request_span;
        end else if (slot_phase == DECISION_READ_PHASE) begin
            survivor_read_enable <= decision_valid;
            survivor_read_address <= decision_address;
            reads_left <= decision_span;
        end else if (survivor_read_enable && reads_left != 3'd0) begin
            survivor_read_address[3:0] <= survivor_read_address[3:0] - 4'd1;
            reads_left <= reads_left - 3'd1;
        end else begin
            survivor_read_enable <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_word <= '0;
        end else begin
            survivor_word <= survivor_read_data;
        end
    end

    // Prepare the control of the word traced in the next cycle
    logic       next_mean;
    logic [2:0] next_index;
    logic       next_first;
    logic       next_last;
    logic [1:0] next_top_offset;
    logic [1:0] next_bottom_offset;

    logic       trace_mean;
    logic       trace_active;
    logic       trace_first;
    logic       trace_last;
    logic [3:0] trace_range;
    logic [1:0] trace_bottom_offset;
    logic [1:0] trace_start_state;

    assign next_mean = slot_phase == MEAN_FIRST_PHASE - 4'd1 || slot_phase == MEAN_FIRST_PHASE;
    assign next_index = next_mean ? {2'b00, slot_phase == MEAN_FIRST_PHASE} : slot_phase == LAST_PHASE ? 3'd0 : slot_phase[2:0] + 3'd1;
    assign next_first = next_index == 3'd0;
    assign next_last = next_mean ? next_index[0] == mean_span : next_index == decision_span;
    assign next_top_offset = next_mean ? mean_top_offset : decision_top_offset;
    assign next_bottom_offset = next_mean ? mean_bottom_offset : decision_bottom_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_mean <= 1'b0;
            trace_active <= 1'b0;
            trace_first <= 1'b0;
            trace_last <= 1'b0;
            trace_range <= '0;
            trace_bottom_offset <= '0;
            trace_start_state <= '0;
        end else begin
            trace_mean <= next_mean;
            trace_active <= next_mean ? mean_valid : decision_valid && (slot_phase == LAST_PHASE || slot_phase < DECISION_LAST_PHASE);
            trace_first <= next_first;
            trace_last <= next_last;
            trace_range <= (next_first ? 4'b1111 >> (2'd3 - next_top_offset) : 4'b1111)
                         & (next_last ? 4'b1110 << next_bottom_offset : 4'b1111);
            trace_bottom_offset <= next_bottom_offset;
            trace_start_state <= next_mean ? mean_best_state : decision_best_state;
        end
    end

    // Trace back through the steps of this word after the traced one:
    // from state S' = 2 * s1' + s0' with survivor j, the state before the step is 2 * j + s1'
    logic [1:0] chain [5];

    assign chain[4] = trace_first ? trace_start_state : trace_state;

    for (genvar o = 0; o < 4; o++) begin : g_step
        logic [7:0] step_bits;

        assign step_bits = survivor_word[8 * o +: 8];
        assign chain[o] = trace_range[o] ? {step_bits[2 * chain[o + 1]], chain[o + 1][1]} : chain[o + 1];
    end

    // Take the branch of the traced step: x1 = s0' xor j, z0 = s1'
    logic [7:0] branch_bits;
    logic       branch_select;
    logic       branch_z2;
    logic       branch_x1;

    assign branch_bits = survivor_word[8 * trace_bottom_offset +: 8];
    assign branch_select = branch_bits[2 * chain[0]];
    assign branch_z2 = branch_bits[2 * chain[0] + 1];
    assign branch_x1 = chain[0][0] ^ branch_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_state <= '0;
        end else begin
            trace_state <= chain[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_state <= '0;
            mean_branch <= '0;
        end else if (trace_active && trace_last && trace_mean) begin
            mean_state <= chain[0];
            mean_branch <= {branch_z2, branch_x1, chain[0][1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_branch <= '0;
        end else if (trace_active && trace_last && !trace_mean) begin
            decision_branch <= {branch_z2, branch_x1};
        end
    end

endmodule
