read_db $::env(SCAN_DB_IN)
source flow/scripts/scan_stitch.tcl
write_db $::env(SCAN_DB_OUT)
write_verilog $::env(SCAN_NETLIST_OUT)
