# Vauxite-TEQ functional port budgets

# Front end on clk
set_input_delay {*}$core_edge -max 2.9 [get_ports fe_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports fe_*]

# Back end on clk
set_output_delay {*}$core_edge -max 2.9 [get_ports be_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports be_*]

# AXI4-Lite on axi_clk
set_input_delay {*}$axi_edge -max 7.2 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_edge -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_edge -max 7.2 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0.0 [get_ports -filter "direction == output" s_axi_*]
