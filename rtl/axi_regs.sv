// AXI4-Lite register file

module axi_regs #(
    parameter int FEEDBACK_TAPS = 96,
    parameter int LANES = 12
) (
    input  logic        axi_clk,
    input  logic        axi_rst_n,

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

    output logic        setting_run,
    output logic        setting_adapt,
    output logic        setting_auto_align,
    output logic [3:0]  setting_step_a,
    output logic [3:0]  setting_step_b,
    output logic [3:0]  setting_step_feedback,
    output logic [10:0] setting_skew_value,
    output logic        setting_skew_hold,
    output logic [3:0]  setting_slope,
    output logic [5:0]  setting_threshold,
    output logic [7:0]  coef_index,
    output logic        restart_request,
    output logic        coef_index_write,
    output logic        status_capture,
    output logic        axi_toggle,

    input  logic        core_in_reset,
    input  logic        aligned,
    input  logic        overflow,
    input  logic        underflow,
    input  logic [10:0] measured_skew,
    input  logic        measured_skew_valid,
    input  logic [23:0] error_power,
    input  logic [19:0] coef_snapshot,
    input  logic        coef_ready
);

    localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
    localparam logic [7:0] ADDRESS_STEP = 8'h04;
    localparam logic [7:0] ADDRESS_SKEW = 8'h08;
    localparam logic [7:0] ADDRESS_MAPPER = 8'h0C;
    localparam logic [7:0] ADDRESS_STATUS = 8'h10;
    localparam logic [7:0] ADDRESS_ERROR_POWER = 8'h14;
    localparam logic [7:0] ADDRESS_MEASURED_SKEW = 8'h18;
    localparam logic [7:0] ADDRESS_COEF_INDEX = 8'h1C;
    localparam logic [7:0] ADDRESS_COEF_DATA = 8'h20;
    localparam logic [7:0] ADDRESS_CONFIG = 8'h24;

    localparam logic [7:0] COEFFICIENT_COUNT = 8'(48 + FEEDBACK_TAPS);
    localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(LANES), 8'(FEEDBACK_TAPS), 8'd24};

    logic        write_address_valid;
    logic [7:0]  write_address;
    logic        write_data_valid;
    logic [16:0] write_data;
    logic [2:0]  write_strobe;
    logic        read_address_valid;
    logic [7:0]  read_address;

    logic        write_ready;
    logic        read_pending;
    logic [7:0]  read_select;
    logic        read_load;
    logic [31:0] read_value;

    logic        write_control;
    logic        write_step;
    logic        write_skew;
    logic        write_mapper;

    logic        run_next;
    logic        adapt_next;
    logic        auto_align_next;
    logic [3:0]  step_a_next;
    logic [3:0]  step_b_next;
    logic [3:0]  step_feedback_next;
    logic [10:0] skew_value_next;
    logic        skew_hold_next;
    logic [3:0]  slope_next;
    logic [5:0]  threshold_next;
    logic [7:0]  coef_index_next;
    logic        coef_available;
    logic        coef_missing;

    // Register the bus inputs
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_address_valid <= 1'b0;
            write_address <= 8'd0;
            write_data_valid <= 1'b0;
            write_data <= 17'd0;
            write_strobe <= 3'd0;
            read_address_valid <= 1'b0;
            read_address <= 8'd0;
        end else begin
            write_address_valid <= s_axi_awvalid;
            write_address <= s_axi_awaddr;
            write_data_valid <= s_axi_wvalid;
            write_data <= s_axi_wdata[16:0];
            write_strobe <= s_axi_wstrb[2:0];
            read_address_valid <= s_axi_arvalid;
            read_address <= s_axi_araddr;
        end
    end

    // Accept a write once address and data are both seen
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            write_ready <= write_address_valid & write_data_valid & ~write_ready & ~s_axi_bvalid;
            s_axi_bvalid <= write_ready | (s_axi_bvalid & ~s_axi_bready);
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_bresp = 2'b00;

    // Decode the write
    assign write_control = write_ready && write_address == ADDRESS_CONTROL;
    assign write_step = write_ready && write_address == ADDRESS_STEP;
    assign write_skew = write_ready && write_address == ADDRESS_SKEW;
    assign write_mapper = write_ready && write_address == ADDRESS_MAPPER;
    assign coef_index_write = write_ready && write_address == ADDRESS_COEF_INDEX && write_strobe[0];
    assign restart_request = write_control & write_strobe[0] & write_data[3];

    // Merge the written bytes
    always_comb begin
        run_next = setting_run;
        adapt_next = setting_adapt;
        auto_align_next = setting_auto_align;
        step_a_next = setting_step_a;
        step_b_next = setting_step_b;
        step_feedback_next = setting_step_feedback;
        skew_value_next = setting_skew_value;
        skew_hold_next = setting_skew_hold;
        slope_next = setting_slope;
        threshold_next = setting_threshold;
        coef_index_next = coef_index;
        if (write_control && write_strobe[0]) begin
            run_next = write_data[0];
            adapt_next = write_data[1];
            auto_align_next = write_data[2];
        end
        if (write_step && write_strobe[0]) begin
            step_a_next = write_data[3:0];
            step_b_next = write_data[7:4];
        end
        if (write_step && write_strobe[1]) begin
            step_feedback_next = write_data[11:8];
        end
        if (write_skew && write_strobe[0]) begin
            skew_value_next[7:0] = write_data[7:0];
        end
        if (write_skew && write_strobe[1]) begin
            skew_value_next[10:8] = write_data[10:8];
        end
        if (write_skew && write_strobe[2]) begin
            skew_hold_next = write_data[16];
        end
        if (write_mapper && write_strobe[0]) begin
            slope_next = write_data[3:0];
        end
        if (write_mapper && write_strobe[1]) begin
            threshold_next = write_data[13:8];
        end
        if (coef_index_write) begin
            coef_index_next = write_data[7:0];
        end
    end

    // Store the settings
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            setting_run <= 1'b1;
            setting_adapt <= 1'b1;
            setting_auto_align <= 1'b1;
            setting_step_a <= 4'd9;
            setting_step_b <= 4'd9;
            setting_step_feedback <= 4'd9;
            setting_skew_value <= 11'd0;
            setting_skew_hold <= 1'b0;
            setting_slope <= 4'd4;
            setting_threshold <= 6'd0;
            coef_index <= 8'd0;
        end else begin
            setting_run <= run_next;
            setting_adapt <= adapt_next;
            setting_auto_align <= auto_align_next;
            setting_step_a <= step_a_next;
            setting_step_b <= step_b_next;
            setting_step_feedback <= step_feedback_next;
            setting_skew_value <= skew_value_next;
            setting_skew_hold <= skew_hold_next;
            setting_slope <= slope_next;
            setting_threshold <= threshold_next;
            coef_index <= coef_index_next;
        end
    end

    // Toggle once per cycle for the core's edge detect
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_toggle <= 1'b0;
        end else begin
            axi_toggle <= ~axi_toggle;
        end
    end

    // Accept a read address
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_arready <= 1'b0;
            read_pending <= 1'b0;
            read_select <= 8'd0;
        end else begin
            s_axi_arready <= read_address_valid & ~s_axi_arready & ~read_pending & ~s_axi_rvalid;
            if (s_axi_arready) begin
                read_pending <= 1'b1;
                read_select <= read_address;
            end else if (read_load) begin
                read_pending <= 1'b0;
            end
        end
    end

    // Wait for a snapshot taken after the last index write, unless there is no coefficient to wait for
    assign coef_missing = core_in_reset || coef_index_next >= COEFFICIENT_COUNT;
    assign coef_available = coef_missing || (coef_ready && !coef_index_write);
    assign read_load = read_pending && (read_select != ADDRESS_COEF_DATA || coef_available);
    assign status_capture = read_pending && read_select == ADDRESS_STATUS;

    // Select the read data, with a write on the same edge already applied
    always_comb begin
        case (read_select)
            ADDRESS_CONTROL: read_value = {29'd0, auto_align_next, adapt_next, run_next};
            ADDRESS_STEP: read_value = {20'd0, step_feedback_next, step_b_next, step_a_next};
            ADDRESS_SKEW: read_value = {15'd0, skew_hold_next, 5'd0, skew_value_next};
            ADDRESS_MAPPER: read_value = {18'd0, threshold_next, 4'd0, slope_next};
            ADDRESS_STATUS: read_value = {29'd0, underflow, overflow, aligned};
            ADDRESS_ERROR_POWER: read_value = {8'd0, error_power};
            ADDRESS_MEASURED_SKEW: read_value = {15'd0, measured_skew_valid, 5'd0, measured_skew};
            ADDRESS_COEF_INDEX: read_value = {24'd0, coef_index_next};
            ADDRESS_COEF_DATA: read_value = coef_missing ? 32'd0 : {{12{coef_snapshot[19]}}, coef_snapshot};
            ADDRESS_CONFIG: read_value = CONFIG_VALUE;
            default: read_value = 32'd0;
        endcase
    end

    // Hold the read response until rready
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
        end else begin
            s_axi_rvalid <= read_load | (s_axi_rvalid & ~s_axi_rready);
            if (read_load) begin
                s_axi_rdata <= read_value;
            end
        end
    end

    assign s_axi_rresp = 2'b00;

endmodule
