# Top scan capture at speed

set constraints_dir [file dirname [info script]]

set core_period 943
source [file join $constraints_dir clocks.sdc]

# Hold the test strap on: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable low for the capture pulses
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir tap_crossings.sdc]
source [file join $constraints_dir apb_crossings.sdc]
source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir tap_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
