# Netlist and estimated parasitics of a placed level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {library release} $releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${library}_${vt}_SS_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(BANK_LIB)]} {
  read_liberty $::env(BANK_LIB)
}
read_db $::env(ODB)

# Write the netlist as the finish stage does, and the wires that placement estimates
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT).v
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT).spef
puts "placed_views: $::env(OUT).v and $::env(OUT).spef written"
