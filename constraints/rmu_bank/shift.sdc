# Bank scan shift

set constraints_dir [file dirname [info script]]

set core_period 10000
source [file join $constraints_dir clock.sdc]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir scan_enable.sdc]
