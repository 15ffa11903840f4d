# Layout constraints: functional timing with scan_en free
# A clock gate whose test enable is held high passes no clock edge in the timer, so holding
# scan_en here would leave every gated shift path without hold repair.
set ::sdc_mode func

source [file join [file dirname [info script]] period.sdc]
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] environment.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] request.sdc]
source [file join [file dirname [info script]] result.sdc]
source [file join [file dirname [info script]] ring.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]
