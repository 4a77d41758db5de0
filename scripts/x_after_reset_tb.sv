// Four-state reset check
`timescale 1ns / 100fs

module x_after_reset_tb;

    localparam real CORE_PERIOD = 7.147;
    localparam int CORE_RESET_CYCLES = 4;
    localparam int AXI_RESET_CYCLES = 3;
    localparam int SAMPLE_CYCLES = 600;
    localparam int SLOT_CYCLES = 13;

    logic        clk;
    logic        rst_n;
    logic        axi_clk;
    logic        axi_rst_n;
    logic        fe_valid;
    logic [9:0]  fe_a_sample;
    logic [9:0]  fe_b_sample;
    logic        fe_a_segment_sync;
    logic        fe_a_field_sync;
    logic        fe_b_segment_sync;
    logic        fe_b_field_sync;
    logic        be_valid;
    logic [1:0]  be_bits;
    logic        be_segment_sync;
    logic        be_field_sync;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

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
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Drive both clocks from one process, so that axi_clk rises with every second clk edge
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CORE_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // Send two front-end samples a slot once the resets are over
    logic stream_on = 1'b0;
    int   slot_cycle = 0;
    always @(posedge clk) begin
        slot_cycle <= (slot_cycle + 1) % SLOT_CYCLES;
        fe_valid <= stream_on && (slot_cycle == 2 || slot_cycle == 8);
        fe_a_sample <= 10'($urandom);
        fe_b_sample <= 10'($urandom);
        fe_a_segment_sync <= 1'b0;
        fe_a_field_sync <= 1'b0;
        fe_b_segment_sync <= 1'b0;
        fe_b_field_sync <= 1'b0;
    end

    // Write over AXI4-Lite
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        @(posedge axi_clk);
        s_axi_awaddr <= address;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hF;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        do @(posedge axi_clk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        do @(posedge axi_clk); while (!s_axi_bvalid);
    endtask

    // Read over AXI4-Lite
    task automatic axi_read(input logic [7:0] address);
        @(posedge axi_clk);
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        do @(posedge axi_clk); while (!s_axi_arready);
        s_axi_arvalid <= 1'b0;
        do @(posedge axi_clk); while (!s_axi_rvalid);
    endtask

    // Sample the control outputs in the middle of every clk cycle
    string names [9] = '{"be_valid", "be_segment_sync", "be_field_sync", "s_axi_awready", "s_axi_wready",
                         "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out"};
    logic [8:0] unknown;
    int         first_unknown [9];
    int         unknown_cycles [9];
    logic       sampling = 1'b0;
    int         sampled = 0;

    assign unknown = {$isunknown(scan_out), $isunknown(s_axi_rvalid), $isunknown(s_axi_arready),
                      $isunknown(s_axi_bvalid), $isunknown(s_axi_wready), $isunknown(s_axi_awready),
                      $isunknown(be_field_sync), $isunknown(be_segment_sync), $isunknown(be_valid)};

    always @(negedge clk) begin
        if (sampling) begin
            for (int i = 0; i < 9; i++) begin
                if (unknown[i]) begin
                    if (unknown_cycles[i] == 0) begin
                        first_unknown[i] = sampled;
                    end
                    unknown_cycles[i]++;
                end
            end
            sampled++;
        end
    end

    int failures = 0;

    initial begin
        // Hold every input at a defined value
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        fe_valid = 1'b0;
        fe_a_sample = '0;
        fe_b_sample = '0;
        fe_a_segment_sync = 1'b0;
        fe_a_field_sync = 1'b0;
        fe_b_segment_sync = 1'b0;
        fe_b_field_sync = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        for (int i = 0; i < 9; i++) begin
            first_unknown[i] = -1;
            unknown_cycles[i] = 0;
        end

        // Assert both resets together, just after an axi_clk edge, for their minimum lengths
        repeat (3) @(posedge axi_clk);
        @(negedge clk);
        $display("x-after-reset: rst_n low for %0d clk cycles, axi_rst_n low for %0d axi_clk cycles, at %0.3f ns",
                 CORE_RESET_CYCLES, AXI_RESET_CYCLES, $realtime);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
                @(negedge clk);
                axi_rst_n = 1'b1;
            end
            begin
                // Each reset acts on the second edge of its own clock
                repeat (2) @(posedge axi_clk);
                @(negedge clk);
                sampling = 1'b1;
                $display("x-after-reset: both resets have acted at %0.3f ns, sampling every clk cycle", $realtime);
            end
        join
        $display("x-after-reset: both resets released at %0.3f ns", $realtime);

        // Run traffic on both interfaces while the outputs are sampled
        stream_on = 1'b1;
        repeat (3) @(posedge axi_clk);
        axi_write(8'h00, 32'h7);
        axi_write(8'h04, 32'h999);
        axi_write(8'h1C, 32'd10);
        axi_read(8'h10);
        axi_read(8'h24);
        axi_read(8'h20);
        $display("x-after-reset: AXI writes and reads done at %0.3f ns", $realtime);
        wait (sampled >= SAMPLE_CYCLES);

        // Report each output
        for (int i = 0; i < 9; i++) begin
            if (unknown_cycles[i] > 0) begin
                $display("x-after-reset: %s is X or Z in %0d of %0d cycles, first in cycle %0d",
                         names[i], unknown_cycles[i], sampled, first_unknown[i]);
                failures++;
            end else begin
                $display("x-after-reset: %s known in all %0d cycles", names[i], sampled);
            end
        end
        if (failures == 0) begin
            $display("x-after-reset: PASS");
        end else begin
            $display("x-after-reset: FAIL, %0d of 9 outputs unknown after reset", failures);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #(CORE_PERIOD * (SAMPLE_CYCLES + 2000));
        $display("x-after-reset: FAIL, watchdog expired after %0d sampled cycles", sampled);
        $finish;
    end

endmodule
