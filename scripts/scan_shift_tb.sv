// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;
    localparam real SHIFT_PERIOD = 20.0;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [1:0]  be_bits;
    logic        be_valid;
    logic        be_segment_sync;
    logic        be_field_sync;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    // Hold shift mode, with every other input inactive
    vauxite dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .axi_clk           (axi_clk),
        .axi_rst_n         (1'b1),
        .fe_valid          (1'b0),
        .fe_a_sample       (10'd0),
        .fe_b_sample       (10'd0),
        .fe_a_segment_sync (1'b0),
        .fe_a_field_sync   (1'b0),
        .fe_b_segment_sync (1'b0),
        .fe_b_field_sync   (1'b0),
        .be_valid          (be_valid),
        .be_bits           (be_bits),
        .be_segment_sync   (be_segment_sync),
        .be_field_sync     (be_field_sync),
        .s_axi_awvalid     (1'b0),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (8'd0),
        .s_axi_wvalid      (1'b0),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (32'd0),
        .s_axi_wstrb       (4'd0),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (1'b0),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (1'b0),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (8'd0),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (1'b0),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Run both tester clocks at the shift period, in phase
    always begin
        #(SHIFT_PERIOD / 2.0);
        clk = ~clk;
        axi_clk = ~axi_clk;
    end

    logic [31:0] chain_file [2 * CHAINS];
    int          length [CHAINS];
    logic        inverted [CHAINS];
    int          longest;
    int          pattern_bits;
    logic        pattern [CHAINS][$];
    int          mismatches [CHAINS];
    int          first_mismatch [CHAINS];
    int          checked [CHAINS];
    int          failures;
    string       chain_path;
    logic        expected;

    initial begin
        // Read chain lengths and inversions
        if (!$value$plusargs("chains=%s", chain_path)) begin
            $display("scan-shift: FAIL, no +chains=FILE");
            $finish;
        end
        $readmemh(chain_path, chain_file);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = int'(chain_file[2 * chain]);
            inverted[chain] = chain_file[2 * chain + 1][0];
            longest = length[chain] > longest ? length[chain] : longest;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
            checked[chain] = 0;
        end
        pattern_bits = longest + MARGIN;

        // Draw one pseudo-random pattern a chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
                pattern[chain].push_back(1'($urandom));
            end
        end
        $display("scan-shift: shifting %0d bits into %0d chains at %0.1f ns, longest chain %0d flops",
                 pattern_bits, CHAINS, SHIFT_PERIOD, longest);

        // Read scan_out, then drive scan_in, at each falling edge.
        // scan_out then shows in cycle n the bit that was driven in cycle n - length.
        for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                bit_index = cycle - length[chain];
                if (bit_index >= 0 && bit_index < pattern_bits) begin
                    expected = pattern[chain][bit_index] ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = bit_index;
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle > 0 && cycle % 500 == 0) begin
                $display("scan-shift: %0d cycles shifted", cycle);
            end
        end

        // Report each chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] > 0 || checked[chain] != pattern_bits) begin
                failures++;
                $display("scan-shift: chain %0d (%0d flops): %0d of %0d bits wrong, first at bit %0d",
                         chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
            end else begin
                $display("scan-shift: chain %0d (%0d flops): all %0d bits out after %0d cycles",
                         chain, length[chain], checked[chain], length[chain]);
            end
        end
        if (failures == 0) begin
            $display("scan-shift: all %0d chains shift", CHAINS);
        end else begin
            $display("scan-shift: FAIL, %0d of %0d chains do not shift", failures, CHAINS);
        end
        $finish;
    end

endmodule
