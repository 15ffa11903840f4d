# Bad input for the placed-design check: the flow's constraints and one name that matches nothing
source [file join [file dirname [info script]] .. .. constraints flow.sdc]
set_false_path -to [get_ports res_missing]
