# Bank memory BIST at speed

set constraints_dir [file dirname [info script]]

set core_period 943
source [file join $constraints_dir clock.sdc]

# Hold scan off: shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST engine's active flop set, so that the store's pins are timed
# from the engine alone. Its only output is QN.
foreach register [all_registers -cells] {
  if {[string match *bist_active* [get_full_name $register]]} {
    # Select the BIST engine at the store's multiplexers
    set_case_analysis 0 [get_pins -of_objects $register -filter "direction == output"]
  }
}

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir scan.sdc]
