# Top memory BIST at speed

set constraints_dir [file dirname [info script]]

set core_period 943
source [file join $constraints_dir clocks.sdc]

# Hold the test strap off: BIST runs in the functional setup
set_case_analysis 0 [get_ports test_mode]
# Hold scan off: shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST sequencer's active flop set, as it stays for the whole run.
# The banks' own BIST-active flops are held in the banks' mbist mode; here
# the banks are timed by their views.
foreach register [all_registers -cells] {
  if {[string match u_bist_control.active* [get_full_name $register]]} {
    # Hold the issue gate closed and the sequencer waiting for done
    set_case_analysis 0 [get_pins -of_objects $register -filter "direction == output"]
  }
}

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir tap_crossings.sdc]
source [file join $constraints_dir apb_crossings.sdc]
source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir tap_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]
