name,figure,value
mardan_mud,bench_burst_cycles,1947
mardan_mud,cell_area_um2,484744
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,306
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.081096
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,25.727
mardan_mud,setup_slack_ns,1.38767
mardan_mud,synth_cells,24515
mardan_mud,timed_endpoints,13346
mardan_mud,wire_length_um,1.46312e+06
mardan_mud_144,bench_burst_cycles,1948
mardan_mud_144,cell_area_um2,484744
mardan_mud_144,core_area_um2,2.27146e+06
mardan_mud_144,die_area_um2,2.35624e+06
mardan_mud_144,excepted_endpoints,306
mardan_mud_144,exceptions,14
mardan_mud_144,hold_slack_ns,0.081096
mardan_mud_144,max_delays_ns,6.6
mardan_mud_144,period_ns,6.944
mardan_mud_144,power_mw,30.5884
mardan_mud_144,setup_slack_ns,0.040667
mardan_mud_144,synth_cells,24515
mardan_mud_144,timed_endpoints,13346
mardan_mud_144,wire_length_um,1.46312e+06
mardan_mud_144_eco,bench_burst_cycles,1948
mardan_mud_144_eco,cell_area_um2,484744
mardan_mud_144_eco,core_area_um2,2.27146e+06
mardan_mud_144_eco,die_area_um2,2.35624e+06
mardan_mud_144_eco,excepted_endpoints,306
mardan_mud_144_eco,exceptions,14
mardan_mud_144_eco,hold_slack_ns,0.081008
mardan_mud_144_eco,max_delays_ns,6.6
mardan_mud_144_eco,period_ns,6.944
mardan_mud_144_eco,power_mw,30.6166
mardan_mud_144_eco,setup_slack_ns,0.035635
mardan_mud_144_eco,synth_cells,40196
mardan_mud_144_eco,timed_endpoints,13354
mardan_mud_144_eco,wire_length_um,1.47539e+06
mardan_mud_eco,bench_burst_cycles,1947
mardan_mud_eco,cell_area_um2,484744
mardan_mud_eco,core_area_um2,2.27146e+06
mardan_mud_eco,die_area_um2,2.35624e+06
mardan_mud_eco,excepted_endpoints,306
mardan_mud_eco,exceptions,14
mardan_mud_eco,hold_slack_ns,0.081008
mardan_mud_eco,max_delays_ns,8
mardan_mud_eco,period_ns,8.333
mardan_mud_eco,power_mw,25.7505
mardan_mud_eco,setup_slack_ns,1.38264
mardan_mud_eco,synth_cells,40196
mardan_mud_eco,timed_endpoints,13354
mardan_mud_eco,wire_length_um,1.47539e+06
