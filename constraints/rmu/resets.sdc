# Core and APB resets
#
# rst_n and presetn clear their reset synchronizers asynchronously. In test
# mode the synchronizers are bypassed and the pins reach the synchronous
# resets of the core and APB logic directly.

# Bound both reset pins to every flop they reach, within one core period
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Leave out hold: the pins are asynchronous to every clock
set_false_path -hold -from [get_ports {rst_n presetn}]
