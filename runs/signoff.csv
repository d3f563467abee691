name,figure,value
mardan_mud,bench_burst_cycles,1943
mardan_mud,cell_area_um2,506611
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,308
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.140647
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,25.2121
mardan_mud,setup_slack_ns,0.042119
mardan_mud,synth_cells,24863
mardan_mud,timed_endpoints,12437
mardan_mud,wire_length_um,1.72314e+06
mardan_mud_eco,bench_burst_cycles,1943
mardan_mud_eco,cell_area_um2,507718
mardan_mud_eco,core_area_um2,2.27146e+06
mardan_mud_eco,die_area_um2,2.35624e+06
mardan_mud_eco,excepted_endpoints,308
mardan_mud_eco,exceptions,14
mardan_mud_eco,hold_slack_ns,0.128345
mardan_mud_eco,max_delays_ns,8
mardan_mud_eco,period_ns,8.333
mardan_mud_eco,power_mw,25.2586
mardan_mud_eco,setup_slack_ns,0.058074
mardan_mud_eco,synth_cells,24898
mardan_mud_eco,timed_endpoints,12443
mardan_mud_eco,wire_length_um,1.74827e+06
