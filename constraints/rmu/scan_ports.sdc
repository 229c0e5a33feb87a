# Scan ports, 40% of the core clock period outside
#
# The chains carry data only in shift, but the bank chains' ports are timing
# endpoints in every mode, so every mode gives them the same share of its period.

set scan_budget [expr {0.4 * $core_period}]

set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
