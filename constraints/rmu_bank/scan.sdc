# Scan chain ports
#
# The top gives its scan ports 40% of the core clock period outside, and runs
# them straight between the north edge and the bank, up to 300 um (200 ps).
# The bank chains' ports are timing endpoints in every mode, so every mode
# times them, with scan_en timed in shift alone.

set scan_budget [expr {0.4 * $core_period + 200}]

set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
