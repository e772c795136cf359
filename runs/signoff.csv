name,figure,value
pme,bench_bist_cycles,5124
pme,bench_miss_latency,3
pme,bench_page_cycles,1044
pme,bench_replay_latency,4
pme,cell_area_um2,8583.84
pme,core_area_um2,24203.6
pme,die_area_um2,24945.4
pme,excepted_endpoints,12
pme,exceptions,11
pme,hold_slack_ns,0.005149
pme,max_delays_ns,0.636
pme,period_ns,1.111
pme,power_mw,120.11
pme,setup_slack_ns,0.067165
pme,synth_cells,50195
pme,timed_endpoints,74405
pme,wire_length_um,521794
pme-1g,bench_bist_cycles,5124
pme-1g,bench_miss_latency,3
pme-1g,bench_page_cycles,1044
pme-1g,bench_replay_latency,4
pme-1g,cell_area_um2,8679.69
pme-1g,core_area_um2,24203.6
pme-1g,die_area_um2,24945.4
pme-1g,excepted_endpoints,12
pme-1g,exceptions,11
pme-1g,hold_slack_ns,0.009227
pme-1g,max_delays_ns,0.57
pme-1g,period_ns,1
pme-1g,power_mw,133.625
pme-1g,setup_slack_ns,0.033886
pme-1g,synth_cells,50282
pme-1g,timed_endpoints,74405
pme-1g,wire_length_um,514187
pme-1g-pause,bench_bist_cycles,5124
pme-1g-pause,bench_miss_latency,3
pme-1g-pause,bench_page_cycles,1044
pme-1g-pause,bench_replay_latency,4
pme-1g-pause,cell_area_um2,8689.01
pme-1g-pause,core_area_um2,24203.6
pme-1g-pause,die_area_um2,24945.4
pme-1g-pause,excepted_endpoints,12
pme-1g-pause,exceptions,11
pme-1g-pause,hold_slack_ns,0.00902
pme-1g-pause,max_delays_ns,0.57
pme-1g-pause,period_ns,1
pme-1g-pause,power_mw,133.646
pme-1g-pause,setup_slack_ns,0.034255
pme-1g-pause,synth_cells,50372
pme-1g-pause,timed_endpoints,74427
pme-1g-pause,wire_length_um,519914
pme-1g-repair,bench_bist_cycles,5124
pme-1g-repair,bench_miss_latency,3
pme-1g-repair,bench_page_cycles,1044
pme-1g-repair,bench_replay_latency,4
pme-1g-repair,cell_area_um2,8762.38
pme-1g-repair,core_area_um2,24203.6
pme-1g-repair,die_area_um2,24945.4
pme-1g-repair,excepted_endpoints,12
pme-1g-repair,exceptions,10
pme-1g-repair,hold_slack_ns,0.009204
pme-1g-repair,max_delays_ns,0.57
pme-1g-repair,period_ns,1
pme-1g-repair,power_mw,134.14
pme-1g-repair,setup_slack_ns,0.034477
pme-1g-repair,synth_cells,50570
pme-1g-repair,timed_endpoints,85823
pme-1g-repair,wire_length_um,503667
pme-1g-spare,bench_bist_cycles,5124
pme-1g-spare,bench_miss_latency,3
pme-1g-spare,bench_page_cycles,1044
pme-1g-spare,bench_replay_latency,4
pme-1g-spare,cell_area_um2,8780.47
pme-1g-spare,core_area_um2,24203.6
pme-1g-spare,die_area_um2,24945.4
pme-1g-spare,excepted_endpoints,12
pme-1g-spare,exceptions,11
pme-1g-spare,hold_slack_ns,0.009114
pme-1g-spare,max_delays_ns,0.57
pme-1g-spare,period_ns,1
pme-1g-spare,power_mw,133.769
pme-1g-spare,setup_slack_ns,0.033664
pme-1g-spare,synth_cells,50372
pme-1g-spare,timed_endpoints,74427
pme-1g-spare,wire_length_um,520642
pme-eco,bench_bist_cycles,5124
pme-eco,bench_miss_latency,3
pme-eco,bench_page_cycles,1044
pme-eco,bench_replay_latency,4
pme-eco,cell_area_um2,8483.88
pme-eco,cells_recovered,1223
pme-eco,core_area_um2,24203.6
pme-eco,die_area_um2,24945.4
pme-eco,excepted_endpoints,12
pme-eco,exceptions,11
pme-eco,hold_slack_ns,0.005286
pme-eco,max_delays_ns,0.636
pme-eco,period_ns,1.111
pme-eco,power_mw,120.095
pme-eco,setup_slack_ns,0.066851
pme-eco,synth_cells,50195
pme-eco,timed_endpoints,74405
pme-eco,wire_length_um,520950
pme-pause,bench_bist_cycles,5124
pme-pause,bench_miss_latency,3
pme-pause,bench_page_cycles,1044
pme-pause,bench_replay_latency,4
pme-pause,cell_area_um2,8490.04
pme-pause,core_area_um2,24203.6
pme-pause,die_area_um2,24945.4
pme-pause,excepted_endpoints,12
pme-pause,exceptions,11
pme-pause,hold_slack_ns,0.005025
pme-pause,max_delays_ns,0.636
pme-pause,period_ns,1.111
pme-pause,power_mw,120.107
pme-pause,setup_slack_ns,0.06312
pme-pause,synth_cells,50012
pme-pause,timed_endpoints,74427
pme-pause,wire_length_um,524141
pme-repair,bench_bist_cycles,5124
pme-repair,bench_miss_latency,3
pme-repair,bench_page_cycles,1044
pme-repair,bench_replay_latency,4
pme-repair,cell_area_um2,8730.36
pme-repair,core_area_um2,24203.6
pme-repair,die_area_um2,24945.4
pme-repair,excepted_endpoints,12
pme-repair,exceptions,10
pme-repair,hold_slack_ns,0.007908
pme-repair,max_delays_ns,0.636
pme-repair,period_ns,1.111
pme-repair,power_mw,120.265
pme-repair,setup_slack_ns,0.067953
pme-repair,synth_cells,50850
pme-repair,timed_endpoints,85823
pme-repair,wire_length_um,501773
pme-spare,bench_bist_cycles,5124
pme-spare,bench_miss_latency,3
pme-spare,bench_page_cycles,1044
pme-spare,bench_replay_latency,4
pme-spare,cell_area_um2,8581.5
pme-spare,core_area_um2,24203.6
pme-spare,die_area_um2,24945.4
pme-spare,excepted_endpoints,12
pme-spare,exceptions,11
pme-spare,hold_slack_ns,0.004723
pme-spare,max_delays_ns,0.636
pme-spare,period_ns,1.111
pme-spare,power_mw,120.216
pme-spare,setup_slack_ns,0.062793
pme-spare,synth_cells,50012
pme-spare,timed_endpoints,74427
pme-spare,wire_length_um,524856
