# Bank abstract

source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC)
file mkdir $build_dir/abstract

# Drop the port drivers: the top's own cells drive the bank's pins, and a
# driver here would count into every arc of the view
set_drive 0 [all_inputs]

# Build a clock tree in this session only. The placed bank has one unbuffered
# clock net, whose 1.4 ns of delay would stand in the view as the bank's
# insertion delay; the tree gives the top an estimate of the real one.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]

estimate_parasitics -placement
write_timing_model -library_name rmu_bank_$::env(VIEW) -cell_name rmu_bank \
  $build_dir/abstract/rmu_bank_$::env(VIEW).lib

if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/rmu_bank.lef
}
puts "abstract: $::env(VIEW) view written"
