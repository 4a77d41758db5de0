# Vauxite-TEQ environment and resets

# Uncertainty and derates
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock-path slew at every pin of both trees
set_max_transition -clock_path 0.30 [all_clocks]

# Data-path slew, from the scan flop's setup tables (specification, Clocking, Data-path slew):
# on every pin that a clock times, and on the few that none does (the reset inputs ahead of their synchronizers)
set_max_transition -data_path 0.50 [all_clocks]
set_max_transition 0.50 [current_design]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# The resets are asynchronous at the ports and each enters a two-flop synchronizer.
# Bound the path from the pin to one core period and drop its hold check, as for any asynchronous input.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
