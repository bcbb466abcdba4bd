# ==============================================================================
# write_netlist.tcl : Verilog netlist of a database, for the logic compare
# ==============================================================================

read_db $::env(ODB)
write_verilog $::env(OUTPUT)
