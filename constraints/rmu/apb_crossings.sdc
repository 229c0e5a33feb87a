# Crossings between the core and the APB side

# Bound the APB request, index and write data on their way to the core
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Leave hold to the request synchronizer, since the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the acknowledge, read data and core reset state on their way to the APB side
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Leave hold to the acknowledge synchronizer and the qualified read data
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
