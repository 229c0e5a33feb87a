name,figure,value
rmu,bench_bist_window_end_ns,3676.4
rmu,bench_bist_window_start_ns,866.2
rmu,bench_idle_reissue_latency_cycles,10
rmu,bench_reissue_beats_per_cycle,1
rmu,bench_return_beats_per_cycle,2
rmu,cell_area_um2,4013.58
rmu,core_area_um2,158617
rmu,die_area_um2,162157
rmu,excepted_endpoints,5026
rmu,exceptions,19
rmu,hold_slack_ns,0.006792
rmu,max_delays_ns,0.943
rmu,period_ns,0.943
rmu,power_mw,236.003
rmu,setup_slack_ns,0.011638
rmu,synth_cells,14006
rmu,timed_endpoints,54979
rmu,wire_length_um,972419
rmu_bank,bench_bist_window_end_ns,3680.7
rmu_bank,bench_bist_window_start_ns,870.6
rmu_bank,bench_idle_reissue_latency_cycles,10
rmu_bank,bench_reissue_beats_per_cycle,1
rmu_bank,bench_return_beats_per_cycle,2
rmu_bank,cell_area_um2,3830.44
rmu_bank,core_area_um2,8368.1
rmu_bank,die_area_um2,8775.99
rmu_bank,excepted_endpoints,0
rmu_bank,exceptions,4
rmu_bank,hold_slack_ns,0.008891
rmu_bank,period_ns,0.943
rmu_bank,power_mw,28.8865
rmu_bank,setup_slack_ns,0.003219
rmu_bank,synth_cells,21336
rmu_bank,timed_endpoints,51553
rmu_bank,wire_length_um,172929
