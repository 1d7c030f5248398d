name,figure,value
idwt_plane,bench_cycles,204154
idwt_plane,bench_msps,457.61
idwt_plane,cell_area_um2,842257
idwt_plane,core_area_um2,2.27112e+06
idwt_plane,die_area_um2,2.29293e+06
idwt_plane,excepted_endpoints,0
idwt_plane,exceptions,4
idwt_plane,hold_slack_ns,0.025394
idwt_plane,period_ns,8.417
idwt_plane,power_mw,47.1048
idwt_plane,setup_slack_ns,0.079696
idwt_plane,synth_cells,34703
idwt_plane,timed_endpoints,37432
idwt_plane,wire_length_um,2.339e+06
largs_idwt,bench_cycles,204154
largs_idwt,bench_msps,457.61
largs_idwt,cell_area_um2,477476
largs_idwt,core_area_um2,1.06267e+07
largs_idwt,die_area_um2,1.06812e+07
largs_idwt,excepted_endpoints,168
largs_idwt,exceptions,13
largs_idwt,hold_slack_ns,0.009302
largs_idwt,max_delays_ns,8.4
largs_idwt,period_ns,8.417
largs_idwt,power_mw,226.938
largs_idwt,setup_slack_ns,0.459626
largs_idwt,synth_cells,15585
largs_idwt,timed_endpoints,21517
largs_idwt,wire_length_um,1.55974e+06
