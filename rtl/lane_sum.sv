// Lane sum tree

module lane_sum #(
    parameter int LANES = 12
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic [LANES-1:0][31:0] lane_sums,
    output logic [31:0]            total
);

    localparam int GROUPS = (LANES + 3) / 4;

    // Add groups of four lanes, then the groups
    logic [GROUPS-1:0][31:0] group_next;
    logic [GROUPS-1:0][31:0] group_sum;
    logic [31:0] total_next;

    always_comb begin
        group_next = '0;
        for (int l = 0; l < LANES; l++) begin
            group_next[l / 4] = group_next[l / 4] + lane_sums[l];
        end
        total_next = '0;
        for (int g = 0; g < GROUPS; g++) begin
            total_next = total_next + group_sum[g];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_sum <= '0;
            total <= '0;
        end else begin
            group_sum <= group_next;
            total <= total_next;
        end
    end

endmodule
