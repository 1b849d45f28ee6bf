# Scan chains and supplies after global placement

# Stitch the chains once the top's flops have their places. The top's ports
# are all placed in the floorplan, so the flow skips the placement without
# them and this is the first stage with placed flops.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. scripts supply_connect.tcl]
