# Parasitics of the routed block before the ECO

# Extract in a session of its own, since extraction drops the router's patches from the wires that it reads.
read_db $::env(ECO_SOURCE)/6_final.odb
source [file join $::env(FLOW_DIR) cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
puts "ECO: wrote $::env(RESULTS_DIR)/eco_before.spef"

# The same wires spread to the slow corner as sign-off spreads them (capacitance +12%), for the setup repair
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/eco_before_slow.spef
puts "ECO: wrote $::env(RESULTS_DIR)/eco_before_slow.spef"
