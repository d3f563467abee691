name,figure,value
mardan_mud,bench_burst_cycles,1943
mardan_mud,cell_area_um2,469510
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,306
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.07852
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,24.3284
mardan_mud,setup_slack_ns,0.466565
mardan_mud,synth_cells,24901
mardan_mud,timed_endpoints,12510
mardan_mud,wire_length_um,1.41765e+06
mardan_mud_eco,bench_burst_cycles,1943
mardan_mud_eco,cell_area_um2,469510
mardan_mud_eco,core_area_um2,2.27146e+06
mardan_mud_eco,die_area_um2,2.35624e+06
mardan_mud_eco,excepted_endpoints,306
mardan_mud_eco,exceptions,14
mardan_mud_eco,hold_slack_ns,0.078481
mardan_mud_eco,max_delays_ns,8
mardan_mud_eco,period_ns,8.333
mardan_mud_eco,power_mw,24.3678
mardan_mud_eco,setup_slack_ns,0.219138
mardan_mud_eco,synth_cells,39186
mardan_mud_eco,timed_endpoints,12514
mardan_mud_eco,wire_length_um,1.44111e+06
