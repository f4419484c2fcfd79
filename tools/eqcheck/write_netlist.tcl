# The placed database as a netlist for equivalence checking

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
