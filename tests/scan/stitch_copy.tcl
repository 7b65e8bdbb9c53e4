read_db $::env(SCAN_DB_IN)

# The flow sources its hooks inside a procedure, and so does this copy.
proc stitch_hook {} {
  source flow/scripts/scan_stitch.tcl
}
stitch_hook
write_db $::env(SCAN_DB_OUT)
