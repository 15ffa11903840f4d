# Bad input for the placed-design check: clocks without port budgets leave endpoints unconstrained
set ::sdc_mode func
source [file join [file dirname [info script]] .. .. constraints period.sdc]
source [file join [file dirname [info script]] .. .. constraints clocks.sdc]
