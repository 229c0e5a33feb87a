# Crossings between the core and the TAP
#
# Every crossing ends on a two-flop synchronizer or on data that one of them
# qualifies, so the timer needs only a bound on the wire between the domains.
# One core period keeps each crossing inside the hub.

# Bound the TAP's BIST start level on its way to the core synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Leave hold to the synchronizer, since the clocks are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the BIST status and results on their way to the TAP
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Leave hold to the synchronizer and the qualified capture in the TAP
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
