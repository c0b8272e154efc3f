name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,596593
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,31410
iliamna_fec,exceptions,12
iliamna_fec,hold_slack_ns,0.108063
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,87.3619
iliamna_fec,setup_slack_ns,1.64278
iliamna_fec,synth_cells,46030
iliamna_fec,timed_endpoints,80380
iliamna_fec,wire_length_um,3.81877e+06
iliamna_fec_90,bench_latency_cycles,40901
iliamna_fec_90,cell_area_um2,596593
iliamna_fec_90,core_area_um2,5.97061e+06
iliamna_fec_90,die_area_um2,6.07705e+06
iliamna_fec_90,excepted_endpoints,31410
iliamna_fec_90,exceptions,12
iliamna_fec_90,hold_slack_ns,0.108063
iliamna_fec_90,max_delays_ns,11.111
iliamna_fec_90,period_ns,11.111
iliamna_fec_90,power_mw,93.7056
iliamna_fec_90,setup_slack_ns,0.253777
iliamna_fec_90,synth_cells,46030
iliamna_fec_90,timed_endpoints,80380
iliamna_fec_90,wire_length_um,3.81877e+06
iliamna_fec_90_eco,bench_latency_cycles,40901
iliamna_fec_90_eco,cell_area_um2,596593
iliamna_fec_90_eco,core_area_um2,5.97061e+06
iliamna_fec_90_eco,die_area_um2,6.07705e+06
iliamna_fec_90_eco,excepted_endpoints,31410
iliamna_fec_90_eco,exceptions,12
iliamna_fec_90_eco,hold_slack_ns,0.108134
iliamna_fec_90_eco,max_delays_ns,11.111
iliamna_fec_90_eco,period_ns,11.111
iliamna_fec_90_eco,power_mw,93.7156
iliamna_fec_90_eco,setup_slack_ns,0.255082
iliamna_fec_90_eco,synth_cells,46975
iliamna_fec_90_eco,timed_endpoints,79354
iliamna_fec_90_eco,wire_length_um,3.82163e+06
iliamna_fec_eco,bench_latency_cycles,40901
iliamna_fec_eco,cell_area_um2,596593
iliamna_fec_eco,core_area_um2,5.97061e+06
iliamna_fec_eco,die_area_um2,6.07705e+06
iliamna_fec_eco,excepted_endpoints,31410
iliamna_fec_eco,exceptions,12
iliamna_fec_eco,hold_slack_ns,0.108134
iliamna_fec_eco,max_delays_ns,12.5
iliamna_fec_eco,period_ns,12.5
iliamna_fec_eco,power_mw,87.3708
iliamna_fec_eco,setup_slack_ns,1.64408
iliamna_fec_eco,synth_cells,46975
iliamna_fec_eco,timed_endpoints,79354
iliamna_fec_eco,wire_length_um,3.82163e+06
