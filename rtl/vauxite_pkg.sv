// Vauxite-TEQ shared types

package vauxite_pkg;

    localparam int SLOT_CYCLES = 13;
    localparam int FEEDFORWARD_TAPS = 24;
    localparam int NEAR_FEEDBACK_TAPS = 26;
    localparam int DECISION_LATENCY = 290;

    // Symbol tag carried with every aligned word
    typedef struct packed {
        logic       valid;
        logic       locked;
        logic       sync;
        logic       field;
        logic       data;
        logic [9:0] position;
        logic [3:0] decoder;
    } symbol_tag_t;

    // Equalizer settings copied at each segment start
    typedef struct packed {
        logic       adapt;
        logic [3:0] step_a;
        logic [3:0] step_b;
        logic [3:0] step_feedback;
        logic [3:0] slope;
        logic [5:0] threshold;
    } equalizer_settings_t;

endpackage
