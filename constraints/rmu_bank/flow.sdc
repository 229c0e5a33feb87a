# Bank constraints for layout repair
#
# The functional mode with scan_en left free, so that repair sees the shift
# paths into the scan inputs and fixes their hold too. Sign-off times each
# mode apart.

set constraints_dir [file dirname [info script]]

set core_period 943
source [file join $constraints_dir clock.sdc]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir scan_enable.sdc]

# Leave scan_en out of setup repair: it switches only in shift, at 10 ns,
# while its hold at the core clock still gets repaired
set_false_path -setup -from [get_ports scan_en]
