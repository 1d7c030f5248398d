name,figure,value
idwt_plane,bench_cycles,204154
idwt_plane,bench_msps,457.61
idwt_plane,cell_area_um2,835493
idwt_plane,core_area_um2,2.27112e+06
idwt_plane,die_area_um2,2.29293e+06
idwt_plane,excepted_endpoints,0
idwt_plane,exceptions,4
idwt_plane,hold_slack_ns,0.014321
idwt_plane,period_ns,8.417
idwt_plane,power_mw,46.9804
idwt_plane,setup_slack_ns,-0.127445
idwt_plane,synth_cells,34186
idwt_plane,timed_endpoints,36856
idwt_plane,wire_length_um,2.3234e+06
largs_idwt,bench_cycles,204154
largs_idwt,bench_msps,457.61
largs_idwt,cell_area_um2,471519
largs_idwt,core_area_um2,1.06267e+07
largs_idwt,die_area_um2,1.06812e+07
largs_idwt,excepted_endpoints,168
largs_idwt,exceptions,12
largs_idwt,hold_slack_ns,-0.102839
largs_idwt,max_delays_ns,8.4
largs_idwt,period_ns,8.417
largs_idwt,power_mw,226.211
largs_idwt,setup_slack_ns,-0.130649
largs_idwt,synth_cells,15603
largs_idwt,timed_endpoints,22735
largs_idwt,wire_length_um,1.65991e+06
