# After global placement: port registers to their pins, then the scan chains
# stitched by location (so that the moved registers take their new places).
source flow/scripts/port_registers.tcl
source flow/scripts/scan_stitch.tcl
