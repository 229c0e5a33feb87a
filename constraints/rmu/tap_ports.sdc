# TAP interface, 40% of tck outside
#
# trst_n is the asynchronous clear of every TAP flop. The tester releases it
# with tap_tms high, so it is timed as a tck input like tap_tms, and its
# release gets recovery and removal checks at the TAP flops.

set tap_inputs [get_ports {tap_tms tap_tdi trst_n}]
set_input_delay {*}$tap_outside -max 8000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

set_output_delay {*}$tap_outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]
