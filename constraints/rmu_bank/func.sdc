# Bank functional mode

set constraints_dir [file dirname [info script]]

set core_period 943
source [file join $constraints_dir clock.sdc]

# Hold scan off: shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir scan.sdc]
