// Reliability and threshold copy reference

module a1_restore_model (
    input  logic [6:0] closeness,
    input  logic       outer,
    input  logic [5:0] setting,
    input  logic       copy_enable,
    input  logic [5:0] threshold,
    output logic [5:0] reliability_next,
    output logic [5:0] threshold_next
);

    assign reliability_next = (outer || closeness[6]) ? 6'd63 : closeness[5:0];

    // The RTL gates the copy's clock, so the enable stands in for the gate
    assign threshold_next = copy_enable ? setting : threshold;

endmodule
