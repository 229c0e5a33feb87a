# Scan enable in shift, with the same budget as the chain ports

set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
