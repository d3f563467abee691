name,figure,value
mardan_mud,bench_burst_cycles,1943
mardan_mud,cell_area_um2,476516
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,306
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.068253
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,24.9368
mardan_mud,setup_slack_ns,1.47362
mardan_mud,synth_cells,24249
mardan_mud,timed_endpoints,12944
mardan_mud,wire_length_um,1.4653e+06
mardan_mud_144,bench_burst_cycles,1944
mardan_mud_144,cell_area_um2,476516
mardan_mud_144,core_area_um2,2.27146e+06
mardan_mud_144,die_area_um2,2.35624e+06
mardan_mud_144,excepted_endpoints,306
mardan_mud_144,exceptions,14
mardan_mud_144,hold_slack_ns,0.068253
mardan_mud_144,max_delays_ns,6.6
mardan_mud_144,period_ns,6.944
mardan_mud_144,power_mw,29.6796
mardan_mud_144,setup_slack_ns,0.126622
mardan_mud_144,synth_cells,24249
mardan_mud_144,timed_endpoints,12944
mardan_mud_144,wire_length_um,1.4653e+06
mardan_mud_144_eco,bench_burst_cycles,1944
mardan_mud_144_eco,cell_area_um2,476516
mardan_mud_144_eco,core_area_um2,2.27146e+06
mardan_mud_144_eco,die_area_um2,2.35624e+06
mardan_mud_144_eco,excepted_endpoints,306
mardan_mud_144_eco,exceptions,14
mardan_mud_144_eco,hold_slack_ns,0.068238
mardan_mud_144_eco,max_delays_ns,6.6
mardan_mud_144_eco,period_ns,6.944
mardan_mud_144_eco,power_mw,29.7099
mardan_mud_144_eco,setup_slack_ns,0.126851
mardan_mud_144_eco,synth_cells,39809
mardan_mud_144_eco,timed_endpoints,12952
mardan_mud_144_eco,wire_length_um,1.4769e+06
mardan_mud_eco,bench_burst_cycles,1943
mardan_mud_eco,cell_area_um2,476516
mardan_mud_eco,core_area_um2,2.27146e+06
mardan_mud_eco,die_area_um2,2.35624e+06
mardan_mud_eco,excepted_endpoints,306
mardan_mud_eco,exceptions,14
mardan_mud_eco,hold_slack_ns,0.068238
mardan_mud_eco,max_delays_ns,8
mardan_mud_eco,period_ns,8.333
mardan_mud_eco,power_mw,24.9621
mardan_mud_eco,setup_slack_ns,1.47385
mardan_mud_eco,synth_cells,39809
mardan_mud_eco,timed_endpoints,12952
mardan_mud_eco,wire_length_um,1.4769e+06
