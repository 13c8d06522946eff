# ------------------------------------------------------------------------------
# scan_netlist.tcl   Netlist of the stitched block for the flush
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
