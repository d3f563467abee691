name,figure,value
mardan_mud,bench_burst_cycles,1950
mardan_mud,cell_area_um2,488952
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,306
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.065126
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,26.2708
mardan_mud,setup_slack_ns,1.51071
mardan_mud,synth_cells,24641
mardan_mud,timed_endpoints,13346
mardan_mud,wire_length_um,1.47626e+06
mardan_mud_144,bench_burst_cycles,1951
mardan_mud_144,cell_area_um2,488952
mardan_mud_144,core_area_um2,2.27146e+06
mardan_mud_144,die_area_um2,2.35624e+06
mardan_mud_144,excepted_endpoints,306
mardan_mud_144,exceptions,14
mardan_mud_144,hold_slack_ns,0.065126
mardan_mud_144,max_delays_ns,6.6
mardan_mud_144,period_ns,6.944
mardan_mud_144,power_mw,31.2544
mardan_mud_144,setup_slack_ns,0.163709
mardan_mud_144,synth_cells,24641
mardan_mud_144,timed_endpoints,13346
mardan_mud_144,wire_length_um,1.47626e+06
mardan_mud_144_eco,bench_burst_cycles,1951
mardan_mud_144_eco,cell_area_um2,488952
mardan_mud_144_eco,core_area_um2,2.27146e+06
mardan_mud_144_eco,die_area_um2,2.35624e+06
mardan_mud_144_eco,excepted_endpoints,306
mardan_mud_144_eco,exceptions,14
mardan_mud_144_eco,hold_slack_ns,0.066464
mardan_mud_144_eco,max_delays_ns,6.6
mardan_mud_144_eco,period_ns,6.944
mardan_mud_144_eco,power_mw,31.2795
mardan_mud_144_eco,setup_slack_ns,0.163651
mardan_mud_144_eco,synth_cells,40125
mardan_mud_144_eco,timed_endpoints,13354
mardan_mud_144_eco,wire_length_um,1.48948e+06
mardan_mud_eco,bench_burst_cycles,1950
mardan_mud_eco,cell_area_um2,488952
mardan_mud_eco,core_area_um2,2.27146e+06
mardan_mud_eco,die_area_um2,2.35624e+06
mardan_mud_eco,excepted_endpoints,306
mardan_mud_eco,exceptions,14
mardan_mud_eco,hold_slack_ns,0.066464
mardan_mud_eco,max_delays_ns,8
mardan_mud_eco,period_ns,8.333
mardan_mud_eco,power_mw,26.2917
mardan_mud_eco,setup_slack_ns,1.51065
mardan_mud_eco,synth_cells,40125
mardan_mud_eco,timed_endpoints,13354
mardan_mud_eco,wire_length_um,1.48948e+06
