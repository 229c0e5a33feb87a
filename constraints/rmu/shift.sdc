# Top scan shift
#
# The tester drives clk and pclk in phase at the shift period, so the two are
# timed as related clocks here, and the lockup latches between their trees
# are timed. tck stays asynchronous.

set constraints_dir [file dirname [info script]]

set core_period 10000
source [file join $constraints_dir clocks.sdc]

# Hold the test strap on: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n high: the tester keeps the core out of reset while it shifts,
# since every flop then takes its scan input. Bypassed, the pin would reach
# issue_ready and the reissue handshake, which it gates, against the shift
# budget outside; capture times that path.
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir tap_crossings.sdc]
source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir shift_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir tap_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
