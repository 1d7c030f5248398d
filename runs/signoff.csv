name,figure,value
idwt_plane,bench_cycles,204054
idwt_plane,bench_msps,457.83
idwt_plane,cell_area_um2,811171
idwt_plane,core_area_um2,2.27112e+06
idwt_plane,die_area_um2,2.29293e+06
idwt_plane,excepted_endpoints,0
idwt_plane,exceptions,4
idwt_plane,hold_slack_ns,0.050385
idwt_plane,period_ns,8.417
idwt_plane,power_mw,29.4814
idwt_plane,setup_slack_ns,0.317925
idwt_plane,synth_cells,29261
idwt_plane,timed_endpoints,37726
idwt_plane,wire_length_um,2.192e+06
idwt_plane_eco,bench_cycles,204054
idwt_plane_eco,bench_msps,457.83
idwt_plane_eco,cell_area_um2,826091
idwt_plane_eco,core_area_um2,2.27112e+06
idwt_plane_eco,die_area_um2,2.29293e+06
idwt_plane_eco,eco_changed_cells_pct,4.53141
idwt_plane_eco,excepted_endpoints,0
idwt_plane_eco,exceptions,4
idwt_plane_eco,hold_slack_ns,0.052188
idwt_plane_eco,period_ns,8.417
idwt_plane_eco,power_mw,30.2375
idwt_plane_eco,setup_slack_ns,0.295196
idwt_plane_eco,synth_cells,39601
idwt_plane_eco,timed_endpoints,38122
idwt_plane_eco,wire_length_um,2.27366e+06
largs_idwt,bench_cycles,204054
largs_idwt,bench_msps,457.83
largs_idwt,cell_area_um2,562720
largs_idwt,core_area_um2,1.06267e+07
largs_idwt,die_area_um2,1.06812e+07
largs_idwt,excepted_endpoints,178
largs_idwt,exceptions,13
largs_idwt,hold_slack_ns,0.015801
largs_idwt,max_delays_ns,8.4
largs_idwt,period_ns,8.417
largs_idwt,power_mw,153.503
largs_idwt,setup_slack_ns,0.236597
largs_idwt,synth_cells,17535
largs_idwt,timed_endpoints,26094
largs_idwt,wire_length_um,1.90352e+06
largs_idwt_eco,bench_cycles,204054
largs_idwt_eco,bench_msps,457.83
largs_idwt_eco,cell_area_um2,562720
largs_idwt_eco,core_area_um2,1.06267e+07
largs_idwt_eco,die_area_um2,1.06812e+07
largs_idwt_eco,excepted_endpoints,178
largs_idwt_eco,exceptions,13
largs_idwt_eco,hold_slack_ns,0.015801
largs_idwt_eco,max_delays_ns,8.4
largs_idwt_eco,period_ns,8.417
largs_idwt_eco,power_mw,156.527
largs_idwt_eco,setup_slack_ns,0.236597
largs_idwt_eco,synth_cells,17535
largs_idwt_eco,timed_endpoints,26094
largs_idwt_eco,wire_length_um,1.90352e+06
