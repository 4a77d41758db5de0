// Branch aligner

module branch_align
    import vauxite_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  slot_phase,

    input  logic        fe_valid,
    input  logic [9:0]  fe_a_sample,
    input  logic [9:0]  fe_b_sample,
    input  logic        fe_a_segment_sync,
    input  logic        fe_a_field_sync,
    input  logic        fe_b_segment_sync,
    input  logic        fe_b_field_sync,

    input  logic        setting_run,
    input  logic        setting_auto_align,
    input  logic [10:0] setting_skew_value,
    input  logic        setting_skew_hold,
    input  logic        restart,

    output logic [19:0] word_a,
    output logic [19:0] word_b,
    output symbol_tag_t word_tag,
    output logic        aligned,
    output logic        overflow_event,
    output logic        underflow_event,
    output logic [10:0] measured_skew,
    output logic        measured_skew_valid
);

    localparam logic [10:0] SEGMENT_SAMPLES = 11'd1664;
    localparam logic [9:0] SEGMENT_SYMBOLS = 10'd832;
    localparam logic signed [11:0] SKEW_HIGHEST = 12'sd831;
    localparam logic signed [11:0] SKEW_LOWEST = -12'sd832;
    localparam logic [10:0] MAXIMUM_SKEW = 11'd500;
    localparam logic [10:0] RING_SAMPLES = 11'd512;

    // Ring word from bit 0 up: even sample, odd sample, even flags, odd flags
    typedef struct packed {
        logic       locked;
        logic       field;
        logic [1:0] segment;
        logic       sync;
    } sample_flags_t;

    logic          sample_valid;
    logic [9:0]    sample_a;
    logic [9:0]    sample_b;
    logic          sync_a;
    logic          field_a;
    logic          sync_b;
    logic          accept;

    logic [10:0]   sample_count;
    logic [10:0]   segment_count;
    logic [10:0]   sync_a_count;
    logic [10:0]   sync_a_segment;
    logic [10:0]   sync_b_segment;
    logic          seen_a;
    logic          seen_b;
    logic [1:0]    segment_mod3;
    logic          locked_a;
    logic [1:0]    segment_next;
    sample_flags_t flags_in;

    logic [9:0]    even_sample_a;
    logic [9:0]    even_sample_b;
    sample_flags_t even_flags;
    logic          write_pending;
    logic [31:0]   ram_data_a;
    logic [31:0]   ram_data_b;
    logic          ram_enable;
    logic          ram_write;
    logic [7:0]    ram_address_a;
    logic [7:0]    ram_address_b;
    logic [31:0]   ram_read_a;
    logic [31:0]   ram_read_b;
    logic [29:0]   fetched_a;
    logic [19:0]   fetched_b;
    logic [14:0]   cached_a;
    logic [9:0]    cached_b;

    logic [11:0]   skew_difference;
    logic          difference_valid;
    logic [10:0]   skew_in_use;
    logic          skew_in_use_known;
    logic [10:0]   skew_candidate;
    logic [10:0]   skew_magnitude;
    logic [10:0]   candidate_magnitude;
    logic          skew_known;
    logic          skew_in_range;
    logic [10:0]   skew_locked;
    logic [2:0]    arm_delay;

    logic          engaged;
    logic          priming;
    logic [10:0]   word_base;
    logic [7:0]    read_pointer_a;
    logic [7:0]    read_pointer_b;
    logic          odd_a;
    logic          odd_b;
    logic          odd_shorter;
    logic          shortest_a;
    logic          shortest_b;
    logic [10:0]   overwrite_limit;
    logic          bypass;
    logic [9:0]    bypass_sample_a;
    logic [9:0]    bypass_sample_b;

    logic [10:0]   skew_positive;
    logic          arm_odd_shorter;
    logic [10:0]   fill;
    logic          starved;
    logic          phase_first;
    logic          phase_last;
    logic          prime_setup;
    logic [7:0]    pair_written;
    logic          fetch_setup;
    logic          skew_moved;
    logic          drop;
    logic          arm;
    logic          start;

    logic [9:0]    on_time_a;
    logic [9:0]    late_a;
    logic [9:0]    on_time_b;
    logic [9:0]    late_b;
    sample_flags_t on_time_flags;
    logic          segment_end;
    symbol_tag_t   tag_next;

    assign phase_first = slot_phase == 4'd0;
    assign phase_last = slot_phase == 4'd12;

    // Register the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_a <= 10'd0;
            sample_b <= 10'd0;
            sync_a <= 1'b0;
            field_a <= 1'b0;
            sync_b <= 1'b0;
        end else begin
            sample_valid <= fe_valid;
            sample_a <= fe_a_sample;
            sample_b <= fe_b_sample;
            sync_a <= fe_a_segment_sync;
            field_a <= fe_a_field_sync;
            sync_b <= fe_b_segment_sync;
        end
    end

    assign accept = sample_valid & setting_run;

    // Count samples, in the ring and within a segment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 11'd0;
            segment_count <= 11'd0;
        end else if (accept) begin
            sample_count <= sample_count + 11'd1;
            segment_count <= segment_count == SEGMENT_SAMPLES - 11'd1 ? 11'd0 : segment_count + 11'd1;
        end
    end

    // Track the segment number and lock of branch A
    assign segment_next = field_a || segment_mod3 == 2'd2 ? 2'd0 : segment_mod3 + 2'd1;
    assign flags_in.locked = locked_a | field_a;
    assign flags_in.field = field_a;
    assign flags_in.segment = segment_next;
    assign flags_in.sync = sync_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_mod3 <= 2'd0;
            locked_a <= 1'b0;
        end else if (accept && sync_a) begin
            segment_mod3 <= segment_next;
            locked_a <= flags_in.locked;
        end
    end

    // Note the latest sync of each branch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_a_count <= 11'd0;
            sync_a_segment <= 11'd0;
            sync_b_segment <= 11'd0;
            seen_a <= 1'b0;
            seen_b <= 1'b0;
        end else begin
            if (accept && sync_a) begin
                sync_a_count <= sample_count;
                sync_a_segment <= segment_count;
            end
            if (accept && sync_b) begin
                sync_b_segment <= segment_count;
            end
            if (restart) begin
                seen_a <= 1'b0;
                seen_b <= 1'b0;
            end else begin
                seen_a <= seen_a | (accept & sync_a);
                seen_b <= seen_b | (accept & sync_b);
            end
        end
    end

    // Pair samples into ring words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_sample_a <= 10'd0;
            even_sample_b <= 10'd0;
            even_flags <= '0;
            ram_data_a <= 32'd0;
            ram_data_b <= 32'd0;
        end else if (accept) begin
            if (sample_count[0]) begin
                ram_data_a <= {2'b00, flags_in, even_flags, sample_a, even_sample_a};
                ram_data_b <= {12'd0, sample_b, even_sample_b};
            end else begin
                even_sample_a <= sample_a;
                even_sample_b <= sample_b;
                even_flags <= flags_in;
            end
        end
    end

    // Read the rings at fixed phases and write a pair in any other cycle
    assign prime_setup = priming && slot_phase == 4'd1;

    // The count has already moved past the odd sample of the pair
    assign pair_written = sample_count[8:1] - 8'd1;
    assign fetch_setup = aligned && slot_phase == 4'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address_a <= 8'd0;
            ram_address_b <= 8'd0;
        end else begin
            if (prime_setup || fetch_setup) begin
                ram_enable <= 1'b1;
                ram_write <= 1'b0;
                ram_address_a <= prime_setup ? read_pointer_a - 8'd1 : read_pointer_a;
                ram_address_b <= prime_setup ? read_pointer_b - 8'd1 : read_pointer_b;
            end else if (write_pending) begin
                ram_enable <= 1'b1;
                ram_write <= 1'b1;
                ram_address_a <= pair_written;
                ram_address_b <= pair_written;
            end else begin
                ram_enable <= 1'b0;
                ram_write <= 1'b0;
            end
            if (accept && sample_count[0]) begin
                write_pending <= 1'b1;
            end else if (!(prime_setup || fetch_setup)) begin
                write_pending <= 1'b0;
            end
        end
    end

    sram_sp_256x32 u_align_a (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address_a),
        .write_data (ram_data_a),
        .read_data  (ram_read_a)
    );

    sram_sp_256x32 u_align_b (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address_b),
        .write_data (ram_data_b),
        .read_data  (ram_read_b)
    );

    // Capture the ring outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_a <= 30'd0;
            fetched_b <= 20'd0;
        end else begin
            fetched_a <= ram_read_a[29:0];
            fetched_b <= ram_read_b[19:0];
        end
    end

    // Measure the skew between the latest syncs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_difference <= 12'd0;
            difference_valid <= 1'b0;
            measured_skew <= 11'd0;
            measured_skew_valid <= 1'b0;
        end else begin
            skew_difference <= {1'b0, sync_b_segment} - {1'b0, sync_a_segment};
            difference_valid <= seen_a & seen_b;
            if ($signed(skew_difference) > SKEW_HIGHEST) begin
                measured_skew <= 11'(skew_difference - {1'b0, SEGMENT_SAMPLES});
            end else if ($signed(skew_difference) < SKEW_LOWEST) begin
                measured_skew <= 11'(skew_difference + {1'b0, SEGMENT_SAMPLES});
            end else begin
                measured_skew <= skew_difference[10:0];
            end
            measured_skew_valid <= difference_valid;
        end
    end

    // Select the skew in use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_in_use <= 11'd0;
            skew_in_use_known <= 1'b0;
        end else begin
            if (!setting_auto_align) begin
                skew_in_use <= setting_skew_value;
            end else if (setting_skew_hold && engaged) begin
                skew_in_use <= skew_locked;
            end else begin
                skew_in_use <= measured_skew;
            end
            skew_in_use_known <= !setting_auto_align || measured_skew_valid;
        end
    end

    // Check the range of the skew in use
    assign skew_magnitude = skew_in_use[10] ? 11'd0 - skew_in_use : skew_in_use;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_candidate <= 11'd0;
            candidate_magnitude <= 11'd0;
            skew_known <= 1'b0;
            skew_in_range <= 1'b0;
        end else begin
            skew_candidate <= skew_in_use;
            candidate_magnitude <= skew_magnitude;
            skew_known <= skew_in_use_known;
            skew_in_range <= skew_magnitude <= MAXIMUM_SKEW;
        end
    end

    // Wait until the skew registered before an A sync has reached the check above
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_delay <= 3'd0;
        end else if (restart) begin
            arm_delay <= 3'd0;
        end else if (accept && sync_a) begin
            arm_delay <= 3'd4;
        end else if (arm_delay != 3'd0) begin
            arm_delay <= arm_delay - 3'd1;
        end
    end

    // Count the samples delivered beyond the start of the next word
    assign fill = sample_count - word_base;
    assign starved = $signed(fill) < (odd_shorter ? 11'sd1 : 11'sd2);

    // Decide the state changes
    assign skew_moved = engaged && skew_in_use != skew_locked;
    assign drop = underflow_event || overflow_event || skew_moved || restart || !setting_run;
    assign arm = arm_delay == 3'd1 && (drop || !engaged) && setting_run && !restart && skew_known && skew_in_range;
    assign start = engaged && !aligned && phase_first && $signed(fill) >= (odd_shorter ? 11'sd5 : 11'sd6);

    // Place the first word from A's sync sample and the skew
    assign skew_positive = skew_candidate[10] ? 11'd0 : skew_candidate;
    assign arm_odd_shorter = sync_a_count[0] ^ skew_positive[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engaged <= 1'b0;
            aligned <= 1'b0;
            word_base <= 11'd0;
            read_pointer_a <= 8'd0;
            read_pointer_b <= 8'd0;
            odd_a <= 1'b0;
            odd_b <= 1'b0;
            odd_shorter <= 1'b0;
            shortest_a <= 1'b0;
            shortest_b <= 1'b0;
            overwrite_limit <= 11'd0;
            skew_locked <= 11'd0;
        end else begin
            if (arm) begin
                engaged <= 1'b1;
                aligned <= 1'b0;
                word_base <= (sync_a_count + skew_positive + 11'd1) & ~11'd1;
                read_pointer_a <= 8'((sync_a_count[8:0] + 9'd1) >> 1);
                read_pointer_b <= 8'((sync_a_count[8:0] + skew_candidate[8:0] + 9'd1) >> 1);
                odd_a <= sync_a_count[0];
                odd_b <= sync_a_count[0] ^ skew_candidate[0];
                odd_shorter <= arm_odd_shorter;
                shortest_a <= arm_odd_shorter && (skew_candidate[10] || skew_candidate == 11'd0);
                shortest_b <= arm_odd_shorter && !skew_candidate[10];
                overwrite_limit <= RING_SAMPLES + 11'd1 - candidate_magnitude - 11'(arm_odd_shorter);
                skew_locked <= skew_candidate;
            end else if (drop) begin
                engaged <= 1'b0;
                aligned <= 1'b0;
            end else if (start) begin
                aligned <= 1'b1;
            end else if (aligned && phase_last) begin
                word_base <= word_base + 11'd2;
                read_pointer_a <= read_pointer_a + 8'd1;
                read_pointer_b <= read_pointer_b + 8'd1;
            end
        end
    end

    // Report underflow, overwrite and a skew out of range
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_event <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            underflow_event <= aligned && !arm && phase_first && starved;
            overflow_event <= (engaged && !arm && $signed(fill) >= $signed(overwrite_limit)) || (skew_known && !skew_in_range);
        end
    end

    // Take a sample whose pair is not yet in the ring from the pairing register.
    // The pair is then read again in the next slot for the cached upper half.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass <= 1'b0;
            bypass_sample_a <= 10'd0;
            bypass_sample_b <= 10'd0;
            priming <= 1'b0;
        end else begin
            if (phase_first) begin
                bypass <= aligned && $signed(fill) < 11'sd2;
                bypass_sample_a <= even_sample_a;
                bypass_sample_b <= even_sample_b;
            end
            priming <= phase_first && ((start && !drop) || (aligned && bypass));
        end
    end

    // Keep the upper half of the last ring word for odd delays
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cached_a <= 15'd0;
            cached_b <= 10'd0;
        end else if (aligned && slot_phase == 4'd4) begin
            cached_a <= {fetched_a[29:25], fetched_a[19:10]};
            cached_b <= fetched_b[19:10];
        end
    end

    // Pick the samples of the word
    assign on_time_a = odd_a ? cached_a[9:0] : fetched_a[9:0];
    assign on_time_b = odd_b ? cached_b : fetched_b[9:0];
    assign on_time_flags = odd_a ? cached_a[14:10] : fetched_a[24:20];

    always_comb begin
        if (!odd_a) begin
            late_a = fetched_a[19:10];
        end else if (bypass && shortest_a) begin
            late_a = bypass_sample_a;
        end else begin
            late_a = fetched_a[9:0];
        end
        if (!odd_b) begin
            late_b = fetched_b[19:10];
        end else if (bypass && shortest_b) begin
            late_b = bypass_sample_b;
        end else begin
            late_b = fetched_b[9:0];
        end
    end

    // Derive the tag from A's sync flags
    assign segment_end = word_tag.position == SEGMENT_SYMBOLS - 10'd1;

    always_comb begin
        tag_next = word_tag;
        tag_next.valid = 1'b1;
        if (on_time_flags.sync) begin
            tag_next.position = 10'd0;
            tag_next.decoder = {on_time_flags.segment, 2'b00};
            tag_next.field = on_time_flags.field;
            tag_next.locked = on_time_flags.locked;
        end else begin
            tag_next.position = segment_end ? 10'd0 : word_tag.position + 10'd1;
            tag_next.decoder = word_tag.decoder == 4'd11 ? 4'd0 : word_tag.decoder + 4'd1;
            tag_next.field = word_tag.field & ~segment_end;
        end
        tag_next.sync = tag_next.position < 10'd4;
        tag_next.data = tag_next.locked && !tag_next.field && !tag_next.sync;
    end

    // Present the word at the end of the slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_a <= 20'd0;
            word_b <= 20'd0;
            word_tag <= '0;
        end else if (phase_last) begin
            if (aligned) begin
                word_a <= {late_a, on_time_a};
                word_b <= {late_b, on_time_b};
                word_tag <= tag_next;
            end else begin
                word_a <= 20'd0;
                word_b <= 20'd0;
                word_tag <= '0;
            end
        end
    end

endmodule
