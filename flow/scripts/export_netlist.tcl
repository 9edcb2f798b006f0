# Verilog of a stage's database for the equivalence check, without taps and fill
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(NETLIST)
