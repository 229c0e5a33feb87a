# Return, issue and reissue interfaces in shift
#
# The tester drives and strobes every port at the shift period, so the core
# interfaces get 40% of it outside, as the scan ports do.

set shift_budget [expr {0.4 * $core_period}]

set core_inputs [get_ports {ret0_valid ret0_warp* ret0_mask* ret0_group* ret0_reg* ret0_last ret0_data*
  ret1_valid ret1_warp* ret1_mask* ret1_group* ret1_reg* ret1_last ret1_data*
  issue_valid issue_warp* issue_mask* reissue_ready scan_en}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {ret0_credit* ret1_credit* issue_ready reissue_valid reissue_warp* reissue_reg*
  reissue_group* reissue_lane_mask* reissue_data* reissue_warp_ready}]
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
