# Bank abstract

source $::env(FLOW_DIR)/load.tcl

# Leave the port drivers out: the top's own cells drive the bank's pins, and a
# driver here would count into every arc of the view
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build_dir/final.spef
file mkdir $build_dir/abstract

write_timing_model -library_name rmu_bank_$::env(VIEW) -cell_name rmu_bank \
  $build_dir/abstract/rmu_bank_$::env(VIEW).lib

# Write the bank's own shapes as obstructions rather than whole layers. With
# M1 to M6 blocked to the edge, the top's global route found no capacity at
# the banks' pins and over them, and overflowed by 437,000.
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef $build_dir/abstract/rmu_bank.lef
}
puts "abstract: $::env(VIEW) view written"
