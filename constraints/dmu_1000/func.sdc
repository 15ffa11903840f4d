# Functional mode of the 1,000 MHz grade
set ::sdc_mode func

source [file join [file dirname [info script]] period.sdc]
source [file join [file dirname [info script]] .. clocks.sdc]
source [file join [file dirname [info script]] .. environment.sdc]

# Scan shift off
# Functional operation holds scan_en low. Shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] .. request.sdc]
source [file join [file dirname [info script]] .. result.sdc]
source [file join [file dirname [info script]] .. ring.sdc]
source [file join [file dirname [info script]] .. scan.sdc]
source [file join [file dirname [info script]] .. crossings.sdc]
