# the partition's constraints plus one exception on a port that does not exist
source [file join [file dirname [info script]] .. .. flow sdc pcc_engine.sdc]
set_false_path -from [get_ports dist_in_ready]
