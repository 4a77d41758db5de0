# Clock slew check, bad input: a clock-path limit of 20 ps, which no pin of a clock tree meets

set_max_transition -clock_path 0.02 [all_clocks]
