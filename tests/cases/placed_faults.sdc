# Bank constraints with one name that matches nothing

source [file join [file dirname [info script]] .. .. constraints srf_bank.sdc]
set_false_path -from [get_ports no_such_port]
