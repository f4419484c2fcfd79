# The placed database as a netlist for equivalence checking

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ODB_FILE)

# Taps and other cells without logic have no Liberty view
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_FILE)
