# After the power grid: free the bus crossing east of the hub, then fix the
# grant registers
source [file join [file dirname [info script]] pdn_junction.tcl]
source [file join [file dirname [info script]] grant_place.tcl]
