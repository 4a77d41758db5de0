// Output slot phase testbench

`timescale 1ns / 1ps

module vauxite_output_phase_tb;

    // Slot timing and memory sizes
    localparam int SLOT = 13;
    localparam int LATENCY = 290;
    localparam int OUTPUT_PHASE = 4;
    localparam int STIMULUS_DEPTH = 1 << 15;
    localparam int OUTPUT_DEPTH = 1 << 14;
    localparam int SETTING_DEPTH = 64;
    localparam logic [7:0] CONTROL = 8'h00;

    // Clocks and resets
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    real period_ns = 7.147;
    int period_ps = 7147;
    int edges = 0;
    int release_edge = 0;
    logic [1:0] core_stage = 2'b00;

    // Front end and back end
    logic       fe_valid = 1'b0;
    logic [9:0] fe_a_sample = '0;
    logic [9:0] fe_b_sample = '0;
    logic       fe_a_segment_sync = 1'b0;
    logic       fe_a_field_sync = 1'b0;
    logic       fe_b_segment_sync = 1'b0;
    logic       fe_b_field_sync = 1'b0;
    logic       be_valid;
    logic [1:0] be_bits;
    logic       be_segment_sync;
    logic       be_field_sync;

    // AXI4-Lite
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;

    // Test inputs
    logic       scan_en = 1'b0;
    logic       test_mode = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    vauxite dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_clk           (axi_clk),
        .axi_rst_n         (axi_rst_n),
        .fe_valid          (fe_valid),
        .fe_a_sample       (fe_a_sample),
        .fe_b_sample       (fe_b_sample),
        .fe_a_segment_sync (fe_a_segment_sync),
        .fe_a_field_sync   (fe_a_field_sync),
        .fe_b_segment_sync (fe_b_segment_sync),
        .fe_b_field_sync   (fe_b_field_sync),
        .be_valid          (be_valid),
        .be_bits           (be_bits),
        .be_segment_sync   (be_segment_sync),
        .be_field_sync     (be_field_sync),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    axi_lite_master master (
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready)
    );

    // ------------------------------------------------------------------
    // Run state

    // Its manual skew aligns and locks the stream at the first segment sync
    string case_name = "manualstart";
    int seed = 1;
    int errors = 0;
    int watchdog_edges = 200_000;
    bit checking = 0;

    function automatic void error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR: %s (clk edge %0d)", message, edges);
        end
    endfunction

    function automatic void progress(input string message);
        $display("[%0d] %s", edges, message);
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    // Split the period into whole picoseconds
    initial begin
        int high_ps;
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) * 1ps);
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(high_ps * 1ps);
            clk = 1'b0;
        end
    end

    // Count edges and follow the core reset synchronizer
    always @(posedge clk) begin
        edges <= edges + 1;
        core_stage <= {core_stage[0], rst_n};
        if (edges > watchdog_edges) begin
            $display("ERROR: watchdog expired after %0d clk edges", edges);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Core in reset during this cycle
    wire core_in_reset = !core_stage[1];

    // ------------------------------------------------------------------
    // Case data

    logic [31:0] settings [SETTING_DEPTH];
    logic [31:0] stimulus [STIMULUS_DEPTH];
    logic [31:0] expected [OUTPUT_DEPTH];
    int stimulus_count = 0;
    int expected_count = 0;
    int write_count = 0;
    int first_sync_delay = 0;

    // Load the case
    task automatic load_case();
        string folder;
        folder = {"tests/cases/", case_name, "/"};
        $readmemh({folder, "settings.hex"}, settings);
        $readmemh({folder, "stimulus.hex"}, stimulus);
        $readmemh({folder, "expected.hex"}, expected);
        stimulus_count = int'(settings[0]);
        expected_count = int'(settings[1]);
        write_count = int'(settings[2]);
        if (stimulus_count <= 0 || stimulus_count > STIMULUS_DEPTH || expected_count <= 0 || expected_count > OUTPUT_DEPTH
            || write_count < 0 || 3 + 2 * write_count > SETTING_DEPTH) begin
            error($sformatf("case %s does not fit the bench's memories", case_name));
            stimulus_count = 0;
            expected_count = 0;
            write_count = 0;
        end

        // Time the first segment sync
        first_sync_delay = 0;
        for (int line = 0; line < stimulus_count; line++) begin
            first_sync_delay += int'(stimulus[line][31:24]);
            if (stimulus[line][3]) begin
                break;
            end
        end
        progress($sformatf("case %s: %0d samples, %0d outputs, %0d register writes, first segment sync after %0d cycles",
                           case_name, stimulus_count, expected_count, write_count, first_sync_delay));
    endtask

    // ------------------------------------------------------------------
    // Front end

    bit stream_running = 0;
    int stream_line = 0;
    int next_strobe_edge = 0;

    // Drive one line per strobe
    always @(negedge clk) begin
        logic [31:0] word;
        fe_valid = 1'b0;
        {fe_a_segment_sync, fe_a_field_sync, fe_b_segment_sync, fe_b_field_sync} = 4'b0000;
        if (stream_running && next_strobe_edge == edges + 1) begin
            word = stimulus[stream_line];
            fe_valid = 1'b1;
            fe_a_sample = word[23:14];
            fe_b_sample = word[13:4];
            {fe_a_segment_sync, fe_a_field_sync, fe_b_segment_sync, fe_b_field_sync} = word[3:0];
            stream_line++;
            if (stream_line >= stimulus_count) begin
                stream_running = 0;
            end else begin
                next_strobe_edge += int'(stimulus[stream_line][31:24]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Back end

    int outputs_since_release = 0;
    int wrong_phases = 0;

    function automatic int slot_phase();
        int count;
        count = (edges - release_edge - 2) % SLOT;
        return count < 0 ? count + SLOT : count;
    endfunction

    // Check outputs at the falling edge
    always @(negedge clk) begin
        logic [3:0] seen;
        if (checking && be_valid) begin
            if (core_in_reset) begin
                error("be_valid while the core is in reset");
            end else begin
                if (slot_phase() != OUTPUT_PHASE) begin
                    wrong_phases++;
                    error($sformatf("be_valid in slot phase %0d of the count from the rst_n release, expected phase %0d",
                                    slot_phase(), OUTPUT_PHASE));
                end
                if (outputs_since_release == 0) begin
                    progress($sformatf("first output in slot phase %0d, %0d clk edges after the release",
                                       slot_phase(), edges + 1 - release_edge));
                end

                // Compare with the model
                seen = {be_bits, be_segment_sync, be_field_sync};
                if (outputs_since_release < expected_count && seen != expected[outputs_since_release][3:0]) begin
                    error($sformatf("output %0d after the release is %b, the model's is %b",
                                    outputs_since_release, seen, expected[outputs_since_release][3:0]));
                end
                outputs_since_release++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Registers

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        bit done;
        master.write(address, data, 4'hF, done);
        if (!done) begin
            error($sformatf("write of 0x%08h to 0x%02h abandoned", data, address));
        end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] data;
        bit done;
        master.read(address, data, done);
        if (!done || data !== value) begin
            error($sformatf("register 0x%02h reads 0x%08h after 0x%08h was written", address, data, value));
        end
    endtask

    // Write the case's settings
    task automatic apply_settings();
        logic [7:0] address;
        for (int index = 0; index < write_count; index++) begin
            write_register(settings[3 + 2 * index][7:0], settings[4 + 2 * index]);
        end

        // Read them back, with restart reading 0
        for (int index = 0; index < write_count; index++) begin
            address = settings[3 + 2 * index][7:0];
            expect_register(address, address == CONTROL ? settings[4 + 2 * index] & ~32'h8 : settings[4 + 2 * index]);
        end
    endtask

    // ------------------------------------------------------------------
    // Core resets

    // Release rst_n and restart the stream. The first sample can be taken from the third edge on.
    task automatic release_core(input int offset_ps);
        #(offset_ps * 1ps);
        rst_n = 1'b1;
        release_edge = edges;
        outputs_since_release = 0;
        wrong_phases = 0;
        stream_line = 0;
        next_strobe_edge = edges + 2 + int'(stimulus[0][31:24]);
        stream_running = 1;
        progress($sformatf("core reset released %0d ps after clk edge %0d", offset_ps, edges));
    endtask

    // Wait for outputs, with 20 slots for the alignment and the equalizer
    task automatic wait_outputs(input int count);
        int deadline;
        deadline = release_edge + 2 + first_sync_delay + (LATENCY + 20 + count) * SLOT;
        while (outputs_since_release < count && edges < deadline) begin
            @(negedge clk);
        end
        if (outputs_since_release < count) begin
            error($sformatf("%0d outputs by %0d clk edges after the release, %0d expected",
                            outputs_since_release, edges - release_edge, count));
        end else begin
            progress($sformatf("%0d outputs since the release, %0d of them outside slot phase %0d",
                               outputs_since_release, wrong_phases, OUTPUT_PHASE));
        end
    endtask

    // Hold rst_n low for exactly the given edges. Time it so that the new count's phase 0 falls
    // in the given phase of the old count.
    task automatic core_reset(input int low_edges, input int old_phase, input int offset_percent);
        do begin
            @(negedge clk);
        end while ((edges + low_edges - release_edge) % SLOT != old_phase);
        progress($sformatf("core reset for %0d clk edges in mid-stream, new phase 0 in phase %0d of the old count",
                           low_edges, old_phase));
        rst_n = 1'b0;
        stream_running = 0;
        repeat (low_edges) @(posedge clk);
        release_core(period_ps * offset_percent / 100);
    endtask

    // ------------------------------------------------------------------
    // Test

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        progress($sformatf("output slot phase test, seed %0d", seed));
        load_case();

        // Bring up the registers
        repeat (8) @(negedge clk);
        checking = 1;
        master.checks_enabled = 1;
        axi_rst_n = 1'b1;
        repeat (6) @(negedge clk);
        apply_settings();
        progress("registers written and read back");

        // Release through one segment
        @(posedge clk);
        release_core(period_ps * 40 / 100);
        wait_outputs(900);

        // Reset in mid-stream
        core_reset(4, 7, 5);
        wait_outputs(150);
        core_reset(6, 1, 25);
        wait_outputs(150);
        core_reset(9, 12, 60);
        wait_outputs(150);
        core_reset(5, 4, 95);
        wait_outputs(150);

        // Report the verdict
        if (errors + master.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors + master.errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
