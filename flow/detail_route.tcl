# Detailed routing

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

file mkdir $build_dir/reports
# The top starts from a global route that still overflows over the banks,
# so its search stops after 20 rounds rather than 64, to end with a record
# of what is left
set end_iteration [expr {[$block getName] eq "rmu" ? 20 : 64}]
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $end_iteration -drc_report_iter_step 5 -verbose 1

# ASAP7 carries no antenna rules, so the check is run for its record only
check_antennas -report_file $build_dir/reports/antenna.rpt

set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
write_db $build_dir/route.odb
