# Core and APB resets
#
# rst_n and presetn clear their reset synchronizers asynchronously. In test
# mode the synchronizers are bypassed and the pins reach the synchronous
# resets of the core and APB logic directly.

# Bound both reset pins to every flop they reach, within one period of the
# mode's core clock unless the mode sets its own budget
if {![info exists reset_budget]} {
  set reset_budget $core_period
}
set_max_delay $reset_budget -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Leave out hold: the pins are asynchronous to every clock
set_false_path -hold -from [get_ports {rst_n presetn}]
