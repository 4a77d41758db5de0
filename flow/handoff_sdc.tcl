# Hand-off constraints for one mode

# Load the routed block at both repair corners, with extracted wires
set mode $::env(HANDOFF_MODE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join $::env(FLOW_DIR) cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(OBJECTS_DIR)/vauxite_$mode.spef
write_spef $parasitics
read_spef $parasitics

# Resolve the port budgets against the built tree and write them out as plain SDC
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/vauxite_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/vauxite_$mode.sdc
puts "Hand-off: wrote $::env(HANDOFF_DIR)/vauxite_$mode.sdc"
