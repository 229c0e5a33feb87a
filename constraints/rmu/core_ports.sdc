# Return, issue and reissue interfaces

set return_inputs [get_ports {ret0_valid ret0_warp* ret0_mask* ret0_group* ret0_reg* ret0_last ret0_data*
  ret1_valid ret1_warp* ret1_mask* ret1_group* ret1_reg* ret1_last ret1_data*}]
set_input_delay {*}$core_outside -max 380 $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs
set_output_delay {*}$core_outside -max 380 [get_ports {ret0_credit* ret1_credit*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ret0_credit* ret1_credit*}]

set issue_inputs [get_ports {issue_valid issue_warp* issue_mask*}]
set_input_delay {*}$core_outside -max 470 $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs
set_output_delay {*}$core_outside -max 470 [get_ports issue_ready]
set_output_delay {*}$core_outside -min 0 [get_ports issue_ready]

set reissue_outputs [get_ports {reissue_valid reissue_warp* reissue_reg* reissue_group* reissue_lane_mask*
  reissue_data* reissue_warp_ready}]
set_output_delay {*}$core_outside -max 425 $reissue_outputs
set_output_delay {*}$core_outside -min 0 $reissue_outputs
set_input_delay {*}$core_outside -max 425 [get_ports reissue_ready]
set_input_delay {*}$core_outside -min 0 [get_ports reissue_ready]
