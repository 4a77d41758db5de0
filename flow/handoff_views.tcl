# Hand-off abstract and netlist

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)

# Abstract with every used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $out/vauxite.lef
puts "Hand-off: wrote $out/vauxite.lef"

# Netlist without the fill cells
write_verilog -remove_cells $::env(FILL_CELLS) $out/vauxite.v
puts "Hand-off: wrote $out/vauxite.v"
