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
