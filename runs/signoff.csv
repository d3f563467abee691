name,figure,value
mardan_mud,bench_burst_cycles,1943
mardan_mud,cell_area_um2,511191
mardan_mud,core_area_um2,2.27146e+06
mardan_mud,die_area_um2,2.35624e+06
mardan_mud,excepted_endpoints,306
mardan_mud,exceptions,14
mardan_mud,hold_slack_ns,0.063589
mardan_mud,max_delays_ns,8
mardan_mud,period_ns,8.333
mardan_mud,power_mw,24.763
mardan_mud,setup_slack_ns,-0.014577
mardan_mud,synth_cells,24863
mardan_mud,timed_endpoints,12438
mardan_mud,wire_length_um,1.78729e+06
