# ----------------------------------------------------------------------------
# write_netlist.tcl
# Writes a layout database as a Verilog netlist
# ----------------------------------------------------------------------------

read_db $env(LAYOUT_DB)
write_verilog $env(LAYOUT_NETLIST)
