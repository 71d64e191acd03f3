# Deliberately bad constraints: the functional set plus an exception on a port that does not exist
source [file join [file dirname [info script]] .. .. constraints pftau_func.sdc]
set_false_path -to [get_ports no_such_port]
