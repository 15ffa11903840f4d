# Scan shift mode of the 1,000 MHz grade
set ::sdc_mode shift

source [file join [file dirname [info script]] period.sdc]
source [file join [file dirname [info script]] .. clocks.sdc]
source [file join [file dirname [info script]] .. environment.sdc]

# Shift setup
# Shifting holds scan_en high and both resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] .. request.sdc]
source [file join [file dirname [info script]] .. result.sdc]
source [file join [file dirname [info script]] .. ring.sdc]
source [file join [file dirname [info script]] .. scan.sdc]
source [file join [file dirname [info script]] .. crossings.sdc]
