// Soft symbol mapper

module soft_mapper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] y,
    input  logic        sync,
    input  logic [1:0]  sync_position,
    input  logic [3:0]  slope,
    output logic [7:0]  mean,
    output logic [5:0]  reliability
);

    // Find the nearest level and the distance to it
    logic in_range;
    logic [3:0] nearest_next;
    logic outer_next;

    assign in_range = (y[11:9] == 3'b000) || (y[11:9] == 3'b111);

    always_comb begin
        if (sync) begin
            nearest_next = (sync_position[1] ^ sync_position[0]) ? -4'sd5 : 4'sd5;
        end else if (in_range) begin
            nearest_next = {y[9:7], 1'b1};
        end else begin
            nearest_next = y[11] ? -4'sd7 : 4'sd7;
        end
    end

    // Beyond an outer level, or a sync symbol with its known level
    assign outer_next = sync || !in_range
                     || (y[9:7] == 3'b011 && y[6] && y[5:0] != 6'd0)
                     || (y[9:7] == 3'b100 && !y[6]);

    logic [3:0] nearest;
    logic outer;
    logic below;
    logic [6:0] closeness;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nearest <= '0;
            outer <= 1'b0;
            below <= 1'b0;
            closeness <= '0;
        end else begin
            nearest <= nearest_next;
            outer <= outer_next;
            below <= !y[6];
            closeness <= y[6] ? 7'd64 - {1'b0, y[5:0]} : {1'b0, y[5:0]};
        end
    end

    // Spread the mean by the slope
    logic [10:0] scaled;
    logic [4:0] spread;
    logic [7:0] offset;

    assign scaled = closeness * slope;
    assign spread = (scaled[10:3] >= 8'd16) ? 5'd0 : 5'd16 - scaled[7:3];

    always_comb begin
        if (outer) begin
            offset = 8'd0;
        end else if (below) begin
            offset = -{3'b000, spread};
        end else begin
            offset = {3'b000, spread};
        end
    end

    // Clamp the one case that reaches +128 (slope 0, y exactly on level +7)
    logic [8:0] mean_sum;

    assign mean_sum = {nearest[3], nearest, 4'b0000} + {offset[7], offset};

    // Reliability is kept for the threshold gate of the next revision
    (* keep *) logic [5:0] reliability_kept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean <= '0;
            reliability_kept <= '0;
        end else begin
            mean <= (mean_sum == 9'd128) ? 8'd127 : mean_sum[7:0];
            reliability_kept <= (outer || closeness[6]) ? 6'd63 : closeness[5:0];
        end
    end

    assign reliability = reliability_kept;

endmodule
